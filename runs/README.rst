Runs
====

One row for each run of a level's flow that decided something. Each has a record beside
this file. Slacks are at SS in ``func`` with OCV derates and 27 ps of setup uncertainty,
with ideal clocks before the tree. Columns that a run did not reach are marked as not run.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC count
     - area
   * - lane 01 (`first synthesis <lane_01_first_synthesis.rst>`__)
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 44,502 cells, 7,269 um2 (8,333 um2 with scan flops)
   * - lane 02 (`placement trials <lane_02_placement_trials.rst>`__)
     - placement, 195 x 143.64 um
     - -425.9 ps
     - -1,023 ns
     - -11.5 ps
     - not run
     - not run
     - 8,442 um2 of cells, 53.6%
   * - lane 03 (`placement with timing repair <lane_03_placement_repair.rst>`__)
     - placement, 222 x 125.28 um
     - -146.5 ps
     - -339 ns
     - -12.3 ps
     - not run
     - not run
     - 8,478 um2 of cells, 54.6%
   * - lane 04 (`outline at 53% <lane_04_outline_53.rst>`__)
     - placement, 225 x 126.9 um
     - -123.5 ps
     - -1.54 ns
     - -9.4 ps
     - 0 (scratch global route, run 05)
     - not run
     - 8,680 um2 of cells, 53.4%
   * - lane 05 (`scan enable net <lane_05_scan_enable.rst>`__)
     - placement, 225 x 126.9 um
     - -338.9 ps
     - -2,786 ns
     - -9.2 ps
     - not run
     - not run
     - 8,987 um2 of cells, 55.3%
   * - lane 06 (`column order <lane_06_column_order.rst>`__)
     - placement, 225 x 126.9 um
     - -75.4 ps
     - -16.6 ns
     - -9.3 ps
     - not run
     - not run
     - 9,000 um2 of cells, 55.3%
   * - lane 07 (`column order <lane_06_column_order.rst>`__)
     - placement, 225 x 126.9 um
     - -1.3 ps
     - -2.3 ps
     - -9.1 ps
     - not run
     - not run
     - 8,950 um2 of cells, 55.0%
   * - lane 08 (commit 13fd4d7, column order of run 07, 47,040 cells)
     - placement, 225 x 126.9 um
     - -6.8 ps
     - -24.7 ps
     - -10.0 ps
     - not run
     - not run
     - 8,972 um2 of cells, 55.2%
   * - top 01 (`first placement <top_01_first_placement.rst>`__)
     - placement, die 1004.8 x 337.0 um
     - -352.4 ps
     - -142.6 ns
     - 9.6 ps
     - not run
     - not run
     - 10,671 um2 of cells and taps, 16,293 of them stray tie cells
   * - top 02 (`spine centre <top_02_spine_centre.rst>`__)
     - placement, die 1004.8 x 337.0 um
     - -1,003.3 ps
     - -673.3 ns
     - 17.0 ps
     - not run
     - not run
     - 12,273 um2 of cells and taps
   * - top 03 (`spine centre <top_02_spine_centre.rst>`__)
     - placement, die 1004.8 x 337.0 um
     - -293.5 ps
     - -153.1 ns
     - 9.5 ps
     - not run
     - not run
     - 9,986 um2 of cells and taps
   * - top 04 (`timing repair <top_03_timing_repair.rst>`__)
     - placement, die 1004.8 x 337.0 um
     - -282.3 ps
     - -149.9 ns
     - 9.6 ps
     - not run
     - not run
     - 10,225 um2 of cells and taps, 58,518 cells
   * - top 05 (`timing repair <top_03_timing_repair.rst>`__)
     - placement, die 1004.8 x 337.0 um
     - -342.7 ps
     - -192.7 ns
     - 9.7 ps
     - not run
     - not run
     - 10,267 um2 of cells and taps, 58,734 cells
   * - top 06 (`SLVT trial <top_03_timing_repair.rst>`__)
     - placement, die 1004.8 x 337.0 um
     - -306.9 ps
     - -181.5 ns
     - 9.7 ps
     - not run
     - not run
     - 10,088 um2 of cells and taps, 58,053 cells
   * - lane 09 (`lane RTL at 583fa43 <lane_09_lane_rtl_583fa43.rst>`__)
     - placement, 225 x 126.9 um
     - -6.8 ps
     - -24.7 ps
     - -10.0 ps
     - 38 (scratch global route)
     - not run
     - 8,972 um2 of cells, 55.2%
   * - perf 01 (`lane and top throughput <perf_01_throughput.rst>`__)
     - RTL simulation of both workloads, lane synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 48,197 lane cells (47,040 before)
   * - top 07 (`egress ready <top_07_egress_ready.rst>`__)
     - placement, die 1004.8 x 337.0 um
     - -460.8 ps
     - -265.2 ns
     - 9.8 ps
     - not run
     - not run
     - 10,228 um2 of cells and taps, 58,220 cells
   * - top 08 (`issue chosen a cycle ahead <top_08_issue_ahead.rst>`__)
     - placement, die 1004.8 x 337.0 um
     - -322.4 ps
     - -102.8 ns
     - 14.1 ps
     - not run
     - not run
     - 11,260 um2 of cells and taps, 63,173 cells
   * - top 09 (`select copies <top_09_select_copies.rst>`__)
     - placement, die 1004.8 x 337.0 um
     - -101.3 ps
     - -3.9 ns
     - 9.8 ps
     - not run
     - not run
     - 10,097 um2 of cells and taps, 57,644 cells
   * - lane CTS 01 (`clock gates and route layers <lane_cts_01_clock_gates.rst>`__)
     - clock tree and global route, run 08's placement
     - -131.0 ps (-118.3 ps on global routes)
     - -11.5 ns
     - -48.0 ps (-75.4 ps on global routes)
     - 8,729 at 0.25 on every layer, 0 with M5 and M6 free
     - not run
     - 60,189 cells, 4.1% SLVT
   * - top 10 (`select copies kept apart <top_10_copies_kept.rst>`__)
     - placement, die 1004.8 x 337.0 um
     - -183.1 ps
     - -6.8 ns
     - 9.6 ps
     - not run
     - not run
     - 10,569 um2 of cells and taps, 59,617 cells
   * - top 11 (`port keep[32] copy <top_11_port_two_copy.rst>`__)
     - placement, die 1004.8 x 337.0 um
     - -145.9 ps
     - -4.9 ns
     - 9.7 ps
     - not run
     - not run
     - 10,286 um2 of cells and taps, 58,383 cells
   * - lane route 01 (`first detailed route, stopped <lane_route_01_first_route.rst>`__)
     - detailed route, first pass of run 08's placement, stopped
     - -162.4 ps on global routes
     - -49.9 ns on global routes
     - -75.4 ps on global routes
     - 0
     - 28,747 router violations after the first pass
     - 60,189 cells, 217,414 fillers
   * - lane sign-off 01 (`whole run on the globally routed lane <lane_signoff_01.rst>`__)
     - sign-off of lane route 01's filled database
     - not timed (no routed net)
     - not timed
     - not timed
     - 0
     - 61,573 open nets, 24 shorts, 2 deck markers (M5.AUX.3)
     - 60,189 cells
   * - lane 10 (`placement repair in its own session <lane_10_place_session.rst>`__)
     - placement without timing repair (CI), 225 x 126.9 um
     - -56.3 ps
     - -18.2 ns
     - -10.4 ps
     - not run
     - not run
     - 48,320 cells, 55.54%
   * - lane 11 (`straps and chains <lane_11_straps_and_chains.rst>`__)
     - placement with timing repair, 225 x 126.9 um
     - -2.5 ps
     - -23.3 ps
     - -9.3 ps
     - not run
     - not run
     - 48,330 cells, 9,035 um2 of cells, 55.56%
   * - lane CTS 02 (`clock gates as leaves <lane_cts_02_gate_copies.rst>`__)
     - clock tree, run 11's placement
     - +0.1 ps
     - 0
     - +0.7 ps (FF)
     - not run
     - not run
     - 54,026 cells, 1.9% SLVT, insertion 300.0 ps, skew 85.9 ps
   * - lane route 02 (`route of the gate-copy tree <lane_route_02_gate_copies.rst>`__)
     - detailed route (10 passes), fill, GDS, final views
     - -24.0 ps extracted (-0.2 ps on global routes)
     - -852.8 ps
     - -2.1 ps (FF)
     - 0
     - 1,473 router violations
     - 55,088 cells, 3.4% SLVT, 9,712 um2 of cells, 59.7%
   * - top 12 (`credit flags, fenced control, local resets <top_12_reset_trees.rst>`__)
     - placement, die 1004.8 x 337.0 um
     - -98.5 ps
     - -1.0 ns
     - 10.2 ps
     - not run
     - not run
     - 10,225 um2 of cells and taps
   * - top 13 (`credit flags, fenced control, local resets <top_12_reset_trees.rst>`__)
     - placement, die 1004.8 x 337.0 um
     - -1,506.1 ps
     - -516.1 ns
     - 21.2 ps
     - not run
     - not run
     - 14,354 um2 of cells and taps, 80,420 cells
   * - top 14 (`credit flags, fenced control, local resets <top_12_reset_trees.rst>`__)
     - placement, die 1004.8 x 337.0 um
     - -553.1 ps
     - -150.6 ns
     - 9.8 ps
     - not run
     - not run
     - 10,304 um2 of cells and taps, 58,384 cells
   * - top 15 (`credit flags, fenced control, local resets <top_12_reset_trees.rst>`__)
     - placement, die 1004.8 x 337.0 um
     - -185.1 ps
     - -10.3 ns
     - 9.5 ps
     - not run
     - not run
     - 10,384 um2 of cells and taps, 58,721 cells
   * - top 16 (`credit flags, fenced control, local resets <top_12_reset_trees.rst>`__)
     - placement, die 1004.8 x 337.0 um
     - -114.4 ps
     - -0.2 ns
     - 9.8 ps
     - not run
     - not run
     - 10,514 um2 of cells and taps, 59,299 cells
   * - top 17 (`credit flags, fenced control, local resets <top_12_reset_trees.rst>`__)
     - placement, die 1004.8 x 337.0 um
     - +20.3 ps
     - 0
     - 9.8 ps
     - not run
     - not run
     - 10,269 um2 of cells and taps, 58,138 cells
   * - top 18 (`credit flags, fenced control, local resets <top_12_reset_trees.rst>`__)
     - placement, die 1004.8 x 337.0 um
     - -328.8 ps
     - -5.6 ns
     - 9.8 ps
     - not run
     - not run
     - 10,307 um2 of cells and taps, 58,262 cells
   * - top 19 (`credit flags, fenced control, local resets <top_12_reset_trees.rst>`__)
     - placement, die 1004.8 x 337.0 um
     - +55.8 ps
     - 0
     - 9.85 ps
     - not run
     - not run
     - 10,334 um2 of cells and taps, 58,472 cells
   * - top 20 (`credit flags, fenced control, local resets <top_12_reset_trees.rst>`__)
     - placement, die 1004.8 x 337.0 um
     - +55.8 ps
     - 0
     - 9.85 ps
     - not run
     - not run
     - 10,334 um2 of cells and taps, 58,472 cells (commit a55fcac)
   * - top 21 (`local reset synchronizers <top_21_reset_synchronizers.rst>`__)
     - placement, die 1004.8 x 337.0 um
     - +37.7 ps
     - 0
     - 10.0 ps
     - not run
     - not run
     - 67,254 instances with 9,158 taps and 8 lanes (commit e5c4770)
   * - top back 01 (`trunk and route <top_back_01_trunk_and_route.rst>`__)
     - clock trunk and global route, run 11's placement
     - -156.6 ps (-66.5 ps after the tree)
     - -5.09 ns
     - -111.0 ps (FF)
     - 38,723
     - not run
     - 75,085 cells
   * - top back 02 (`trunk and route <top_back_01_trunk_and_route.rst>`__)
     - detailed route, first pass, intermediate placement
     - -94.1 ps on global routes
     - -1.13 ns
     - -57.9 ps (FF)
     - 28,582
     - 114,942 router violations after the first pass
     - 79,976 cells
   * - top back 03 (`trunk and route <top_back_01_trunk_and_route.rst>`__)
     - global route, run 19's placement, lane views of the globally routed lane
     - -89.3 ps (+4.4 ps after the tree)
     - -3.90 ns
     - -27.5 ps (FF)
     - 29,054
     - not run (detailed route stopped at 10%)
     - 80,084 cells
   * - top back 04 (`trunk and route <top_back_01_trunk_and_route.rst>`__)
     - global route, fill and GDS, run 19's placement, the routed lane's views
     - -63.1 ps (+0.6 ps after the tree)
     - -2.04 ns
     - -27.9 ps (FF)
     - 29,082
     - not run
     - 77,915 cells, 11,677 um2 of cells
   * - lane sign-off 02 (`whole run on the routed lane <lane_signoff_02.rst>`__)
     - sign-off of lane route 02
     - -24.0 ps
     - -0.853 ns
     - -7.1 ps (FF)
     - 0
     - 42 deck markers, 353 routing shorts, 53 LVS shorts
     - 55,088 cells
   * - top sign-off 01 (`whole run on the globally routed top <top_signoff_01.rst>`__)
     - sign-off of top back 04's filled database, in two parts
     - not timed (no routed net)
     - not timed
     - not timed
     - 29,082 (back 04)
     - 83,431 open nets, DRC stopped at window 77 of 687
     - 77,915 cells
   * - top 22 (`gated ready in the slice <top_21_reset_synchronizers.rst>`__)
     - placement, die 1004.8 x 337.0 um
     - +54.9 ps
     - 0
     - 9.99 ps
     - not run
     - not run
     - 67,438 instances with 9,158 taps and 8 lanes (commit 982df42)
   * - top 23 (`spine route <top_23_spine_route.rst>`__)
     - global route (first pass), 81 um spine, scan by clock group, routability at 45%
     - -53.0 ps (+9.5 ps after the tree)
     - -0.67 ns
     - -33.4 ps (FF)
     - 20,149
     - not run
     - 7,906 hold buffers after the tree
   * - top 24 (`spine route <top_23_spine_route.rst>`__)
     - global route with 30 router iterations, die 1004.8 x 364.0 um (108 um spine)
     - -93.5 ps (+29.9 ps placed, +8.0 ps after the tree)
     - -0.63 ns
     - -28.4 ps (FF)
     - 0 (8,061 after the first pass)
     - not run
     - 69,237 instances, 6,956 hold buffers after the tree
   * - top 25 (`floorplan and placement on the 248.5 um lane <top_25_new_die.rst>`__, on lane run 26's placed views)
     - placement and early checks, die 1098.8 x 374.8 um
     - -26.0 ps (placement)
     - -0.05 ns
     - +10.2 ps
     - not run
     - not run
     - 55,730 cells, 67% utilization with the lanes
   * - top back 05 (`first routed top <top_back_05_first_routed_top.rst>`__)
     - detailed route, fill, extraction and GDS, run 24's placement, lane views of lane route 02
     - -108.6 ps (extracted, flow's report)
     - -1.23 ns
     - -60.8 ps (FF)
     - 0
     - 24 router violations
     - 69,237 instances, 421,915 fill cells
   * - lane 15 (`clock slew and ingress <lane_15_slew_and_ingress.rst>`__)
     - placement, ingress region held to 45%
     - -1.7 ps
     - -12.7 ps
     - -9.1 ps (ideal clock)
     - not run
     - not run
     - 18,982 um2 with macros, 55.67%
   * - lane CTS 03 (`clock slew and ingress <lane_15_slew_and_ingress.rst>`__)
     - clock tree, gate copies of at most 16 registers, leaves balanced
     - -3.3 ps
     - -21.8 ps
     - +5.3 ps (FF)
     - not run
     - not run
     - 20,323 um2 with macros
   * - lane route 03 (`clock slew and ingress <lane_15_slew_and_ingress.rst>`__)
     - detailed route, fill, GDS and views (commit 53eb385)
     - -32.2 ps (-12.0 ps at global route)
     - -1.728 ns
     - -1.1 ps (FF)
     - 0
     - 66 router markers
     - 20,339 um2 with macros
   * - lane ECO 01 (`clock slew and ingress <lane_15_slew_and_ingress.rst>`__)
     - repair on the routed lane, route stopped on DRT-1231
     - +3.4 ps after repair, before route
     - 0
     - +5.0 ps (FF)
     - not run
     - not run
     - not run
   * - lane sign-off 03 (`whole run on lane run 15 <lane_signoff_03.rst>`__)
     - sign-off of lane route 03
     - -32.2 ps
     - -1.728 ns
     - -1.1 ps (FF)
     - 0
     - deck passes, 66 router markers, 13 LVS shorts
     - 10,411 um2 of cells
   * - lane 16 (`ECO routed against no held wire <lane_16_eco.rst>`__)
     - ECO on lane run 15 through its route and final views (unfit: shorts)
     - -9.7 ps
     - -0.033 ns
     - +2.3 ps (FF)
     - not run
     - 1 router marker; 9,052 routing shorts at sign-off
     - 20,344 um2 with macros
   * - lane sign-off 04 (`the ECO's views <lane_signoff_04.rst>`__)
     - sign-off of lane run 16 (not the committed final stage)
     - -9.7 ps
     - -0.033 ns
     - +2.3 ps (FF)
     - 0
     - deck 182 markers on 60 of 299 windows, 100 LVS shorts
     - 20,344 um2 with macros
   * - top sign-off 02 (`first routed top <top_signoff_02.rst>`__)
     - sign-off of top back 05, every check but DRC and LVS
     - -108.6 ps
     - -1.074 ns
     - -60.8 ps (FF)
     - 0
     - 24 router markers, 5 shorts; DRC not run
     - 11,342 um2 of cells, 392,754 cells over both levels
   * - top back 06 (`new tree on lane run 15's views <top_back_06.rst>`__)
     - detailed route stopped after pass 4; run 24's placement
     - -67.7 ps (global route, after repair)
     - -0.115 ns
     - -5.5 ps (FF, global route)
     - 0
     - 9,385 router violations after pass 4
     - 72,957 instances
   * - top sign-off 03 (`back 05 after a threshold-voltage ECO <top_signoff_03.rst>`__)
     - sign-off of back 05 with the ECO and the edge-rail jumpers, every check but DRC, LVS and mutants
     - -49.7 ps
     - -0.078 ns
     - -50.4 ps (FF)
     - 0
     - 24 router markers, 5 shorts (wires of back 05); DRC and LVS not run
     - 69,237 instances, 1.68% SLVT
   * - top back 07 (`delay cells for hold at the ingress pins <top_back_07.rst>`__)
     - final stage and GDS on lane run 15's views; run 24's placement
     - +1.1 ps (sign-off), -1.9 ps (flow)
     - 0 (sign-off)
     - -13.1 ps (FF, 76 endpoints)
     - 0
     - 0 router markers after 16 passes; deck not run
     - 68,786 instances, 66% utilization
   * - lane 17 (`a clean route below the ingress pins <lane_17_clean_route.rst>`__)
     - floorplan to final views, ECO routed whole, threshold-voltage round
     - -9.4 ps
     - -0.138 ns
     - +4.1 ps (FF)
     - 0
     - 0 router markers
     - 20,096 um2 with macros, 56,741 cells
   * - lane sign-off 06 (`whole run on lane run 17 <lane_signoff_06.rst>`__)
     - whole sign-off of lane run 17
     - -9.4 ps
     - -0.144 ns
     - +4.1 ps (FF)
     - 0
     - deck passes (258 rules), 0 routing or LVS shorts
     - 10,167 um2 of cells
   * - top sign-off 04 (`top back 07 on lane run 17's views <top_signoff_04.rst>`__)
     - sign-off of back 07 with the ECO on lane run 17's views, every check but DRC and mutants (LVS alone)
     - +0.5 ps
     - 0
     - -13.1 ps (FF, 76 endpoints)
     - 0
     - 0 router markers, 0 shorts, LVS clean; DRC not run
     - 11,649 um2 of cells, 68,815 cells at the top, 2.81% SLVT
   * - lane 18 (`port buffers ahead of the delay cells <lane_18_eco_port_buffers.rst>`__)
     - ECO on run 17's route, routed whole, threshold-voltage round, final views (run 18b)
     - -0.7 ps (sign-off 08)
     - -0.001 ns
     - +5.0 ps (FF)
     - 0
     - 0 router markers, deck passes
     - 20,155 um2 with macros, 57,364 cells
   * - lane 19 (`a faster delay cell where hold allows it <lane_19_delay_cell_flavour.rst>`__)
     - threshold-voltage round, final views and sign-off again on run 18b's route (sign-offs 09 and 10)
     - +15.2 ps
     - 0
     - +5.0 ps (FF)
     - 0
     - 0 router markers, deck passes; SIGNOFF PASS (sign-off 10)
     - 20,155 um2 with macros, 57,364 cells
   * - lane 20a (`the mended RTL at 225 x 132.3 um <lane_20_mended_rtl.rst>`__, 3b51f22)
     - tree stage, stopped in its repair
     - -408.0 ps (tree, before repair)
     - -266.6 ns
     - -68.8 ps
     - not run
     - not run
     - 51,258 cells at synthesis, 52.98% starting utilization
   * - lane 20b (`the mended RTL at 225 x 132.3 um <lane_20_mended_rtl.rst>`__, ea07df6)
     - global route after the repair, stopped with congestion (GRT-0116)
     - -89.9 ps (first global route); -61.6 ps after its repair
     - -44.97 ns
     - +0.9 ps
     - 0 on the first route; congestion after the repair
     - not run
     - 63,970 cells
   * - lane 21 (`the speculative first beat <lane_21_speculative_beat.rst>`__, aee6230)
     - global route, stopped in detailed route when the RTL changed
     - -114.3 ps (first global route); -143.4 ps after its repair
     - -309.3 ns
     - -24.5 ps (FF)
     - 0
     - not run
     - 65,016 cells, 16.8% SLVT
   * - lane 22 (`the present RTL <lane_22_final_rtl.rst>`__, 3bcb488)
     - global route, stopped in detailed route
     - -130.2 ps (first global route); -165.1 ps after its repair
     - -295.2 ns
     - -8.1 ps (FF)
     - 0
     - not run
     - 64,684 cells, 16.6% SLVT, 53.47% starting utilization
   * - lane 23 (`the present RTL routed, not closed <lane_23_routed_present_rtl.rst>`__, ae3b09e)
     - detailed route; ECO stopped in its repair; final stage, views and lane sign-off 11 of the detailed route
     - -125.2 ps (first global route); -121.4 ps (end of the global route stage); -172.1 ps (detailed route, extracted, and sign-off)
     - -199.0 ns
     - -0.8 ps (FF, flow's report); the sign-off's hold items pass
     - 0
     - 0 after 10 passes of the detailed route
     - 65,105 cells after the tree, 15.2% SLVT, 53.63% starting utilization
   * - lane 24 (`the timing RTL, closed after the tree <lane_24_timing_rtl.rst>`__, 5c6679b and 11a4674)
     - ECO repair on the extracted detailed route; stopped in its whole route from the guides (databases lost)
     - -3.2 ps (placement); +0.5 ps (tree); -115.4 ps (end of the global route stage); -149.3 ps (detailed route, extracted); +15.0 ps (ECO repair, on the extraction)
     - -71.6 ns (detailed route, extracted); 0 after the ECO repair
     - -11.3 ps (FF, detailed route); +5.3 ps (FF) after the ECO repair
     - 0
     - 0 after the detailed route
     - 63,348 cells after the tree, 13.2% SLVT, 53.97% starting utilization
   * - lane 25 (`four slots per context, to the global route <lane_25_four_slots.rst>`__, 759df5d, 011862d, 0dc9319, e94d47b)
     - global route (759df5d, detailed route stopped at its start); placement (011862d, 0dc9319); global route (e94d47b)
     - -1,104.4 ps (placement), -1,126.9 ps (tree), -1,292.5 ps (global route) at 759df5d; -137.3 ps (placement) at 011862d; -55.2 ps (placement) at 0dc9319; -84.2 ps (placement), -87.7 ps (tree) and -403.9 ps (global route) at e94d47b
     - -1,162 ns, -139 ns, -17.6 ns and -77.2 ns at placement
     - -9.1 ps (placement, before the tree); +3.0 ps (FF, tree, e94d47b)
     - 0 (global route at 759df5d, 41.32% usage, and at e94d47b, 40.18%)
     - not run
     - 58,404 cells at synthesis (759df5d), 61,535 (0dc9319); 63,599 after placement, 1.6% SLVT (0dc9319); 52.91% starting utilization at 248.5 um (5be67ac)
   * - lane 26 (`copies of the window index, to the global route <lane_26_window_copies.rst>`__, 1ee22ab)
     - global route
     - -49.5 ps (placement), -85.5 ps (tree), -760.2 ps (global route)
     - -23.2 ns, -44.1 ns, -568.6 ns
     - -0.1 ps (FF, tree); -41.8 ps (FF, global route)
     - 0 (global route), nets detoured about four times their length
     - not run
     - 62,268 cells at synthesis, 75,729 after the global route, 12.8% SLVT, 53.15% starting utilization
   * - lane 27a (`separate copy registers <lane_27_gray_copy.rst>`__, d57a96b)
     - global route
     - -87.3 ps (placement), -122.2 ps (tree), -290.3 ps (global route)
     - -76.1 ns, -168.0 ns, -342.5 ns
     - -11.8 ps (FF, global route)
     - 0
     - not run
     - 62,060 cells at synthesis, 75,998 after the global route, 13.0% SLVT, 53.19% starting utilization
   * - lane 27b (`separate copy registers, routability-driven placement <lane_27_gray_copy.rst>`__, d57a96b)
     - global route
     - -39.0 ps (placement), -158.3 ps (tree), -316.3 ps (global route)
     - -5.2 ns, -102.2 ns, -465.6 ns
     - -7.3 ps (FF, global route)
     - 0
     - not run
     - 75,665 cells after the global route, 14.4% SLVT
   * - top back 08 (`an ECO round on the routed top <top_back_08_eco.rst>`__)
     - ECO, whole route, threshold-voltage round, final stage and GDS on lane run 17's views
     - -87.7 ps
     - -0.169 ns
     - -13.5 ps (FF, 7 endpoints)
     - 0
     - 0 router markers after 14 passes; deck not run
     - 74,454 cells at the top, 3.6% SLVT
   * - top sign-off 05 (`top back 08 on lane run 18's views <top_signoff_05.rst>`__)
     - sign-off of back 08's route with the threshold-voltage round and final stage on lane run 18's views, every check but DRC and mutants (LVS alone)
     - -157.8 ps
     - -3.808 ns
     - -13.5 ps (FF, 7 endpoints)
     - 0
     - 0 router markers, 0 shorts, LVS clean, DRC deck passes (runs of their own)
     - 12,639 um2 of cells, 74,454 cells at the top, 5.17% SLVT
   * - top back 09 (`patch rounds on the routed top <top_back_09_patch.rst>`__)
     - two patch rounds on back 08's route (repair on the extraction, route again from the kept guides), threshold-voltage round, final stage and GDS on lane run 19's views
     - -52.7 ps (flow, SS)
     - -1.658 ns
     - +0.3 ps (FF, flow)
     - 0
     - 0 router markers after each round
     - 77,031 cells at the top, 5.7% SLVT
   * - top sign-off 06 (`top back 09, round 2, on lane run 19's views <top_back_09_patch.rst>`__)
     - sign-off of back 09's second patch round with the threshold-voltage round and final stage, every check but DRC and mutants (LVS and DRC alone)
     - -52.7 ps
     - -1.657 ns
     - -13.2 ps (FF, 74 endpoints)
     - 0
     - 0 routing violations, shorts or opens, LVS clean, DRC deck passes (runs of their own)
     - 13,113 um2 of cells, 77,031 cells at the top, 5.66% SLVT

   * - top back 10 (`round 3 with setup repair <top_back_10_15_useful_skew.rst>`__)
     - third patch round with early leaf buffers, 30 ps more margin at the lanes' inputs and a scaled wire estimate; stopped at its route
     - -55.3 ps (estimate after repair)
     - -0.117 ns
     - +5.0 ps (FF, estimate)
     - 0
     - not routed
     - not reached
   * - top back 11 (`round 3 without setup repair <top_back_10_15_useful_skew.rst>`__)
     - third patch round: SDC after the extraction, early leaf buffers, later far-lane clocks, hold repair; threshold-voltage round, final stage and GDS
     - -25.4 ps (flow, SS)
     - -0.168 ns
     - -3.4 ps (FF, flow)
     - 0
     - 0 router markers
     - 77,220 cells at the top, 5.3% SLVT
   * - top back 12 (`round 4, early taps <top_back_10_15_useful_skew.rst>`__)
     - fourth patch round: early taps from the taps' delay chains, ingress hold with 10 ps more margin; threshold-voltage round, final stage and GDS
     - -5.1 ps (flow, SS)
     - -0.006 ns
     - +5.0 ps (FF, flow)
     - 0
     - 0 router markers
     - 77,507 cells at the top, 6.3% SLVT
   * - top back 13 (`clock flavours <top_back_10_15_useful_skew.rst>`__)
     - back 12's fourth round with clock buffers slower in the threshold-voltage round
     - -1.7 ps (flow, SS; sign-off -1.747 ps)
     - -0.002 ns
     - +5.0 ps (FF, flow)
     - 0
     - as back 12
     - 77,507 cells at the top, 6.3% SLVT
   * - top back 14 (`round 5 <top_back_10_15_useful_skew.rst>`__)
     - fifth patch round: the early tap ahead of the earliest sink one stage later, a delay buffer ahead of lane 7's clock tap
     - -1.6 ps (flow, SS)
     - -0.002 ns
     - +5.0 ps (FF, flow)
     - 0
     - 0 router markers
     - 77,565 cells at the top, 6.6% SLVT
   * - top back 15 (`lane clock steps at their bounds <top_back_10_15_useful_skew.rst>`__)
     - back 14's fifth round with the threshold-voltage round's lane clock steps undone at their bounds, final stage and GDS
     - +0.1 ps (flow, SS)
     - 0
     - +5.0 ps (FF, flow)
     - 0
     - as back 14
     - 77,565 cells at the top, 6.6% SLVT
   * - top sign-off 08 (`top back 15 on lane run 19's views <top_back_10_15_useful_skew.rst>`__)
     - sign-off of back 15, every check but DRC, LVS and mutants (LVS and DRC alone)
     - +0.7 ps
     - 0
     - +5.0 ps (FF)
     - 0
     - 0 routing violations, shorts or opens, LVS clean, DRC deck passes (runs of their own)
     - 13,173 um2 of cells, 77,565 cells at the top, 6.57% SLVT
   * - top back 16 (`lane centre straps <top_back_16_20_ir_skew_flat.rst>`__)
     - back 15's threshold-voltage round with the final stage's M7 supply straps over the lanes' centre lines, GDS
     - +0.1 ps (flow, SS)
     - 0
     - +5.0 ps (FF, flow)
     - 0
     - no signal wire changed
     - 77,565 cells at the top, 6.6% SLVT
   * - top sign-off 09 (`top back 16 <top_back_16_20_ir_skew_flat.rst>`__)
     - sign-off of back 16, every check but DRC, LVS and mutants (LVS alone)
     - +0.7 ps
     - 0
     - +5.0 ps (FF)
     - 0
     - 0 routing violations, shorts or opens, LVS clean, DRC not run; IR 1.56% on VSS and 1.47% on VDD
     - 13,173 um2 of cells, 77,565 cells at the top
   * - top back 17 (`skew floor <top_back_16_20_ir_skew_flat.rst>`__)
     - back 15's fifth round with the threshold-voltage round's skew floor, final stage with the straps
     - -0.8 ps (flow, SS)
     - -0.002 ns
     - +5.0 ps (FF, flow)
     - 0
     - as back 16
     - 77,565 cells at the top, 6.5% SLVT
   * - top back 18 (`input setup margin <top_back_16_20_ir_skew_flat.rst>`__)
     - back 17 with 20 ps of setup margin on the data inputs' paths
     - +0.7 ps (flow, SS)
     - 0
     - +5.0 ps (FF, flow)
     - 0
     - as back 16
     - 77,565 cells at the top, 6.9% SLVT
   * - top back 19 (`lanes held to the skew, not taken <top_back_16_20_ir_skew_flat.rst>`__)
     - back 18 with the lane clock steps held to the skew over both levels and a 10 ps setup margin
     - -4.9 ps (flow, SS)
     - -0.006 ns
     - +5.0 ps (FF, flow)
     - 0
     - as back 16
     - 77,565 cells at the top, 7.0% SLVT
   * - top back 20 (`setup margin and later lane clocks <top_back_16_20_ir_skew_flat.rst>`__)
     - back 18 with a 10 ps setup margin and lane clocks allowed 10 ps past the latest other sink
     - +10.6 ps (flow, SS)
     - 0
     - +5.0 ps (FF, flow)
     - 0
     - as back 16
     - 77,565 cells at the top, 6.9% SLVT
   * - top sign-off 12 (`whole run on top back 20 <top_back_16_20_ir_skew_flat.rst>`__)
     - the whole signoff run of back 20 on lane run 19's views: SIGNOFF PASS, 29 checks
     - +10.6 ps
     - 0
     - +5.0 ps (FF)
     - 0
     - 0 routing violations, shorts or opens, LVS clean, DRC deck passes (0 violations)
     - 13,173 um2 of cells, 77,565 cells at the top, 6.89% SLVT
   * - top back 21 (`configuration nets on the upper layers, not taken <top_back_21_22_launch_registers.rst>`__)
     - back 15's fifth round with 1,160 nets of the paths into lane inputs under 60 ps routed again from M4 up, then the threshold-voltage round; stopped before the final stage
     - -124.4 ps (flow, SS, before the round)
     - -7.684 ns
     - +4.6 ps (FF, flow, before the round)
     - 0
     - 0 after the detailed route (18,447 after its first pass)
     - 77,565 cells at the top
   * - top back 22 (`stronger launch registers <top_back_21_22_launch_registers.rst>`__)
     - back 15's fifth round with 81 launch registers of the lane inputs as SDFHx4, their nets routed again, the threshold-voltage round with the skew floor over the early taps, final stage, GDS
     - +11.5 ps (flow, SS)
     - 0
     - +5.0 ps (FF, flow)
     - 0
     - 0 after the detailed route
     - 77,565 cells at the top, 6.8% SLVT
   * - top sign-off 13 (`whole run on top back 22 <top_back_21_22_launch_registers.rst>`__)
     - the whole signoff run of back 22 on lane run 19's views: SIGNOFF PASS, 29 checks
     - +11.5 ps
     - 0
     - +5.0 ps (FF)
     - 0
     - 0 routing violations, shorts or opens, LVS clean, DRC deck passes (0 violations)
     - 13,180 um2 of cells, 77,565 cells at the top, 6.83% SLVT
   * - lane CTS 03 (`fewer wire repeaters, not taken <clock_insertion_lane_cts_03.rst>`__)
     - clock tree up to its tree report, before its repair, placed lane of c78fb82, wire limit 60 and 80 um
     - -471.6 and -470.1 ps before repair (-485.7 ps at 40 um)
     - -308.1 and -309.4 ns before repair
     - -42.9 and -41.4 ps (FF) before repair
     - not run
     - not run
     - insertion 300.5 and 284.7 ps at SS (349.2 ps at 40 um), 57 and 61 tree pins over 60 ps of slew
   * - top trunk trials (`trunk spacing and buffer, not taken <clock_insertion_lane_cts_03.rst>`__)
     - top clock tree up to its lane pin report, placed top of c78fb82, trunk at 90 and 240 um and with BUFx24
     - not run
     - not run
     - not run
     - not run
     - not run
     - lane clock pins at 558.6 to 565.8, 520.9 to 556.1 and 546.6 to 555.2 ps at SS against 517.9 to 525.7 ps with the flow's trunk
   * - make signoff 01 (`clean checkout of c78fb82 <make_signoff_01.rst>`__)
     - lane to GDS and SIGNOFF PASS (byte for byte lane run 19); top to its tree, global route stopped by the router's crash (GRT-0183)
     - lane +15.2 ps; top -56.9 ps (tree stage)
     - lane 0; top -458.1 ps (tree stage)
     - lane +5.0 ps (FF); top -0.9 ps (FF, tree stage)
     - 5,278 after the first pass, not cleared in 29 iterations
     - not run
     - top at its tree: 65,608 cells, 1.5% SLVT
   * - make signoff 01, second attempt (`0c9f981, test_mode buffer in the spine <make_signoff_01.rst>`__)
     - lane kept (its sign-off again SIGNOFF PASS); top's first global route converged, the route after its repair stopped by the router's crash (GRT-0183)
     - top -88.5 ps (first global route)
     - top -1,593.9 ps (first global route)
     - top -21.8 ps (FF, first global route)
     - 0 after the first route's second round
     - not run
     - 1,157 buffers added by the repair on global routes
   * - top global route at the default rule (`trial on make signoff 01's tree <make_signoff_01.rst>`__)
     - the whole global route stage of 0c9f981 with the trunk's non-default rule off for each global route, on the clean build's tree
     - -82.0 ps (after the second global route; +0.1 ps after the repair)
     - -774.1 ps
     - -10.8 ps (FF)
     - 0 after 10 and 11 iterations
     - not run
     - 66,932 cells, 1.5% SLVT
   * - make signoff 01, third attempt (`a2e86c1, the ECO round from 483035c <make_signoff_01.rst>`__)
     - lane kept (SIGNOFF PASS again); top detail-routed, ECO round routed, first patch round routed
     - -90.4 ps (routed, before the ECO round); -171.5 ps (ECO round routed); -171.3 ps (first patch round routed)
     - -6.5 ns; -42.1 ns; -13.0 ns
     - -9.0 ps (FF); -39.3 ps (FF); -102.6 ps (FF)
     - 0 in every global route, no second round
     - 0 after the detailed route; 2 left after the ECO round's route (20 passes); 0 after the first patch round's route
     - 74,109 cells, 4.5% SLVT (first patch round, before its route)
   * - make signoff 01, fourth attempt (`35f2839, to GDS and sign-off at both levels <make_signoff_01.rst>`__)
     - lane SIGNOFF PASS again; top through five patch rounds, launch registers, threshold-voltage round, final stage and GDS; top SIGNOFF FAIL (slack, clocks, electrical, record); project checks: flat timing and clock fail, top scan bench did not compile (check fixed in 161e958), the rest pass
     - -124.0 ps (fifth patch round routed); -69.0 ps (final stage); -69.5 ps (sign-off)
     - -25.5 ns; -3.0 ns; -3.063 ns (sign-off)
     - +0.6 ps (FF, fifth round routed); -4.1 ps (FF, final and sign-off)
     - 0 in every global route
     - 0 after every route; DRC deck passes (sign-off)
     - 77,353 cells, 7.6% SLVT; insertion 1,136.0 ps and skew 221.2 ps at SS (final stage)
   * - launch stage with hold-buffer removal (`518a473 on a copy of the fourth attempt's stages <make_signoff_01.rst>`__)
     - launch stage to GDS in a second clone; not signed off
     - -77.6 ps (launch, estimate); -60.1 ps (final stage)
     - -0.92 ns; -0.11 ns
     - +2.2 ps (FF, launch estimate); -4.1 ps (FF, final stage)
     - 0
     - 0 after the launch route
     - 76,677 cells, 5.1% SLVT; 676 hold buffers removed
