Top sign-off 02: the first routed top
=====================================

Sign-off ran on the filled, detail-routed top of back 05 (run 24's placement, built by the
flow of commit c0a8ea0 with ``TOP_ROUTED_SOURCE = 7_route``, so without an ECO), with the
lane's views and GDS of lane route 02, which the top's tree was balanced to. Every check
but drc and lvs ran in one run with four jobs (61 minutes):

.. code-block:: text

    signoff run signoff/frag_resolver.toml -D top_build=build/flow_top_r24x \
      -D lane_views=build/lane_final_02 -D lane_lef=build/lane_views_place/frag_lane.lef \
      -D lane_gds=build/lane_final_02/frag_lane.gds --only (every check but drc and lvs)
    SIGNOFF FAIL frag_resolver (not signed off): 13 passed; failed: gatesim, rtl, routing,
      power, corners, parasitics, sdc, constrained, exceptions, levels; open: ir, slack,
      clocks, electrical, record; not applicable: frozen, antenna, faults; not run: drc,
      lvs, rebuilt

Most of the failed checks failed only on pending rows of top sign-off 01 under which
nothing fails any more: gatesim, rtl and power now pass on netlists of the current RTL,
and parasitics, corners, sdc, constrained and exceptions pass on the routed top. Those
rows are removed. What fails on the design:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - slack
     - setup -108.6 ps at SS (47 endpoints, TNS -1.074 ns), hold -60.8 ps at FF (1,015
       endpoints), removal -4.0 ps at FF on one reset synchronizer
     - no ECO on the routed top; the extracted trunk is 70 ps slower than at global route
       and the top's registers now sit 45 ps after the lane registers' mean
   * - clocks
     - clock-pin slew 151.4 ps at TT on 352 pins, port registers 77.8 ps from the mean
     - a leaf of the egress entries; the east-edge egress port registers clocked late
   * - electrical
     - 2,702 pins over 320 ps at SS (worst 606.8 ps)
     - long spine nets repaired at placement only
   * - routing
     - 24 router markers, 5 shorts
     - the west-edge ingress pins, and the trunk's double-width M6 turn
   * - ir
     - VDD 1.47% against 2%; VSS not computed
     - a VSS feed point above its strap's end, fixed in ``flow/top/bumps.tcl`` (c0a8ea0)
   * - levels
     - fails
     - the lane has no passing whole run

.. code-block:: text

    figures: synth_cells=40075 cell_area_um2=11342 die_area_um2=3.657e+05
      wire_length_um=2.9254e+06 router_violations=24 power_mw=493.83 (macros 444.94)
      setup_slack_ns=-0.10858 hold_slack_ns=-0.060771 clock_latency_ns=0.7398
      clock_skew_ns=0.1673 port_skew_ns=0.0778 clock_slew_ps=151.4 all_levels_cells=392754
      lines_percent=99.74 branches_percent=99.38 mutants_percent=93.3

Power counts each lane at the 55.62 mW of the lane's own run, and every figure that rests
on the lanes' views or on the fakeram models is an estimate.

What was not run
----------------

drc and lvs were left out. In top sign-off 01 sign-off's own process reached 41.5 GB at
deck window 77 of 687 and was stopped by the kernel; the machine has 47 GB and the lane's
runs shared it. The run was not recorded, since it failed. The lane's new views (lane
run 15) came after the top's tree was balanced, so the top has not been signed off with
them.

Project checks on the same layout
---------------------------------

The project's own checks ran on the final netlists of top back 05 and lane route 02,
with the flow's extraction of each level (sign-off keeps no top SPEF in its folder), one
mode and corner a session:

.. code-block:: text

    FLAT func SS setup_wns -108.6 ps, setup_tns -7205.9 ps, hold_wns -45.6 ps, hold_tns -174.1 ps
    FLAT func FF setup_wns 148.2 ps, setup_tns 0.0 ps, hold_wns -60.8 ps, hold_tns -19114.1 ps
    FLAT shift SS setup_wns 288.0 ps, setup_tns 0.0 ps, hold_wns -47.8 ps, hold_tns -182.4 ps
    CLOCK func SS insertion 881.3 ps (limit 595), skew 184.6 ps (limit 100), 135779 sinks
    CLOCK func FF insertion 654.1 ps (limit 595), skew 150.5 ps (limit 100)
    SLVT frag_resolver: 877 of 69266 standard cells, 1.27% (limit 28%)
    PASS channels: widest gap in a row 10.872 um
    SCAN frag_lane: 8 chains, lengths 1866 to 1867, 14929 of 14929 scan flops (lane route 03)

The flat setup TNS includes every lane's own misses (eight lanes of lane route 02). The
flat check first failed on the SDC's port driver, an RVT buffer whose library it did not
read because neither netlist uses RVT cells; it now reads that library always. Not
finished when the round stopped: flat timing in ``shift`` at FF, the clock check at TT and
in ``shift``, and the top's scan shift simulation.
