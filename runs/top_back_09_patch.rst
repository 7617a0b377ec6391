Top back 09: patch rounds on the routed top
===========================================

Top sign-off 05 judged top back 08's ECO route after its threshold-voltage round: setup
missed by 157.8 ps at SS on 131 lane inputs of the end lanes, 491 pins were over the slew
limit at SS, 35 clock pins over 60 ps at TT and four egress port registers 47.1 ps early.
The ECO had priced those nets on the route before its whole route, and the new route moved
them. This run adds patch rounds (``flow/top/7_patch.tcl``, ``7_patch_route.tcl``) that
start from the extraction of the routed top and change only what they must:

- Clock leaves over 60 ps at SS (``TOP_PATCH_CLOCK_SLEW``) are split once more, as in the
  ECO round. A leaf that clocks a port register is not split (see round 2).
- A leaf whose port registers lie more than 35 ps (``TOP_PATCH_PORT_EARLY``) before the
  mean arrival takes a slower flavour of its buffer (LVT, then RVT), the first that brings
  them back within 35 ps without taking any of them past +35 ps.
- Slew is repaired to the round's limit, setup with the round's margin, hold with the
  delay cells (``repair_design``, ``repair_timing -skip_buffer_removal``, hold repair).
  Placement estimates stand in for the extraction on every net that the round changes.
- New and resized cells are legalized with every other cell locked. Only the nets of new,
  resized or moved cells, and nets whose pins changed, lose their wires, and the global
  router routes only those; every other net keeps its guides.
- The detailed route (``7_patch_route.tcl``) runs from those guides. When it stops on a
  pin without an access point (DRT-1231), the pin's net is cleared too and the route runs
  again (``flow/top/route_attempts.sh``).

The rounds ran from copies of the scripts taken at their start, by their scripts
(``build/flow_top_p09``), on cores 0 to 7, starting from top back 08's ``7_eco.odb`` and
its extraction. Round 1 repaired on lane run 18's views, everything after it ran on lane
run 19's. Timing inside the lanes rests on the abstract SRAM models and is an estimate.

Round 1
-------

.. code-block:: text

    7_patch_routed SS: worst setup slack -221.2 ps, TNS -21312.5 ps, worst hold slack 21.8 ps
    7_patch_routed FF: worst setup slack 162.1 ps, TNS 0.0 ps, worst hold slack -21.5 ps
    7_patch_routed: 508 pins over the slew limit, 508 over 320 ps
    7_patch_routed: 14 clock leaves over 60 ps at a register, worst 86.9 ps
    7_patch_routed SS: 1415 port registers, -51.6 ps from the mean of 829.5 ps at
      m_axis_tdata\[118\]_reg, 17 outside 44.45 ps
    7_patch: 14 clock leaves over 60 ps split, 7 leaves slower for early port registers
      (4 to LVT, +7.6 to +8.3 ps; 2 to RVT, +18.6 and +19.9 ps), 0 still earlier than 35 ps
    7_patch_repaired SS: worst setup slack -19.0 ps, TNS -30.1 ps, worst hold slack 22.9 ps
    7_patch_repaired FF: worst setup slack 159.8 ps, TNS 0.0 ps, worst hold slack 5.0 ps
    7_patch: 1770 cells new, resized or moved, 586 swapped in place, 3155 nets touched,
      1855 wires cleared, 3155 nets to route

(The routed figures come before the threshold-voltage round, hence the worse setup than
top sign-off 05's.) Three tries of the stage stopped before it ran through: the hold
buffers of the earlier rounds, padded again at the west edge, failed the legalizer's
padding check against their locked neighbours (DPL-0033), so only the round's new hold
buffers are padded now; the clock leaves' copies, made with placement estimates already
in place, stopped the repair on an inconsistent parasitics state (EST-0104), so the
leaves are judged and changed on the extraction alone and the estimates are made after;
and every leaf buffer of the top is already the tree's strongest (BUFx16f), so the first
idea, a stronger leaf buffer, changed nothing and leaves are split instead.

The global route of the 3,155 nets took 1 minute 21 seconds. The first detailed route
stopped in its first pass on ``u_egress_merge.entry[3513]_reg/SE``, a kept net without an
access point (DRT-1231); with that net cleared too the second attempt reached no marker
after 9 passes (35,892 markers after the first, 32 minutes 51 seconds at 8 threads, 15.9
GB peak). The router reads the kept wires but routes every net again from the guides:
its track assignment laid as many wires as the whole route of back 08 did (373,790
vertical against 365,929), and its first pass left about as many markers (39,169 in back
08).

On lane run 19's views, the extraction, the threshold-voltage round and the final stage:

.. code-block:: text

    7_eco_vt_routed SS: worst setup slack -105.1 ps, TNS -8776.8 ps, worst hold slack 15.8 ps
    7_eco_vt: setup round 1, 1719 cells faster
    7_eco_vt: hold rounds, 10 and 2 cells slower
    8_final SS: worst setup slack -105.1 ps, TNS -1909.2 ps, worst hold slack 15.8 ps
    8_final FF: worst setup slack 141.4 ps, TNS 0.0 ps, worst hold slack -5.7 ps
    8_final SS: clock insertion 878.9 ps, skew 118.7 ps over both levels
    8_final: 19 clock leaves over 55 ps at a register, worst 62.3 ps
    8_final SS: 1415 port registers, -35.4 ps from the mean of 831.6 ps at
      u_egress_merge.entry\[1575\]_reg, 0 outside 44.45 ps
    8_final: 54 pins over the slew limit
    8_final: 75754 cells, SLVT 6.1%

The route read the worst path 86 ps worse than the repair had left it: the worst path runs
from ``lane_timeout[6]_reg`` to lane 7's ``cfg_timeout[6]``, whose last spine buffer
(BUFx6f) drives 43.5 fF to two lane buffers and delivers 353.7 ps of
slew after 117.4 ps of wire. The threshold-voltage round's hold swaps took its own setup
figure from -105.1 to -1552.2 ps while a new session on the same database read -105.1 ps;
among the twelve cells, OA222x2, OA22x2 and OA211x2 gates went to RVT, whose fast Liberty
is of another release than the slow one (STA-1111 lists arcs that one lacks). The round
now takes only buffers, inverters and delay cells to RVT, as the lane's does.

Top sign-off 06, round 1
------------------------

Part A (every check but drc, lvs and mutants; ``build/flow_top_p09r1``, a copy of round
1's final stage; seven jobs on cores 8 to 14):

.. code-block:: text

    fail setup/func/SS: -0.10509 ns, lane_timeout[6]_reg/QN to g_lane[7].u_lane/cfg_timeout[6];
      87 of 37672 endpoints miss, by 1.904 ns in all
    fail hold/func/FF: -0.005729 ns, u_egress_merge.entry[561]_reg/QN to
      u_egress_merge.entry[563]_reg/SI; 4 of 37591 endpoints miss (shift the same)
    fail slew/func/SS: 54 pins over; worst slew_buffer_146877315/A 0.6769 ns (TT 31, FF 27)
    fail slew/func/TT (clocks): 77.054 ps (at most 60), u_egress_merge.stage_beat[0][1116]_reg/CLK;
      2 of 16682 pins over
    fail drop/VSS: 2.0009 % (at most 2), 14 mV at g_lane[3].u_lane (885.78, 64.773)

Port registers now pass (none outside 44.45 ps), and the clock pins over 60 ps went from
35 to 2. Those two hang on ``clknet_1_0__leaf_clk_top_tap1_registers_ne_clk``, a BUFx12f
net of nine loads that mixes leaf buffers and registers, which the patch's leaf rule does
not see.

Round 2
-------

The second round started from round 1's route (``7_patch1.odb``) and its extraction, before
any threshold-voltage swap, at a slew limit of 250 ps and a setup margin of 25 ps. Three
tries changed the stage before the one that ran through:

- The first try split ``clknet_leaf_8_u_egress_merge.gated_clk_split_patch`` (62.1 ps, a
  leaf that round 1 had made) and the estimate put its port registers 68.1 ps before the
  mean (``m_axis_tdata[395]_reg``: +39.0 ps before round 1, -11.5 ps after it). A leaf that
  clocks a port register is no longer split (``TOP_PATCH_SPLIT_PORT_LEAVES``, 1 for the
  first round as it ran, 0 after).
- Its repair left the worst path at -32.1 ps: a BUFx6f at (261.3, 221.7) drove the lane
  buffers of lanes 0 and 4, 105 um west and 91 um south of it, over 37.5 fF, and
  ``repair_design`` left the far load at 297.3 ps. The round now puts a buffer of its own
  halfway between the driver and the loads over its limit (``TOP_PATCH_HALFWAY_BUFFERS``,
  0 then 1). At every load over 250 ps this made 1,153 buffers (second try, stopped); at
  the loads over 320 ps and those on paths with less than the round's margin it made 87.
  The worst path after the repair stayed at -32.1 ps: that net was not over 250 ps on the
  extraction, only on the estimate after the repair resized its driver.

.. code-block:: text

    7_patch2: 1 clock leaves over 60 ps split, 1 kept for their port registers, 1 leaves
      slower for early port registers, 0 still earlier than 35 ps
    7_patch2: 1530 loads over 250 ps, 87 nets with loads over 320 ps or on paths under
      25 ps of setup slack, 87 buffers halfway to them
    7_patch2_repaired SS: worst setup slack -32.1 ps, TNS -34.1 ps, worst hold slack 17.7 ps
    7_patch2_repaired FF: worst setup slack 148.9 ps, TNS 0.0 ps, worst hold slack 5.0 ps
    7_patch2: 2016 cells new, resized or moved, 328 swapped in place, 3727 nets touched,
      2450 wires cleared, 3727 nets to route
    7_patch2_estimated: 5 pins over the slew limit, 5 over 320 ps
    7_patch2_estimated: 77031 cells, SLVT 4.9%

Its first route stopped after about half an hour on ``u_apb_regs.pwdata[25]_reg/SI``
without an access point (DRT-1231). Since round 1's sign-off had meanwhile found 85 M6
and M7 spacing violations against the kept clock trunk, the route was started again with
the 15 nets of the trunk's non-default rule cleared (``TOP_PATCH_ROUTE_NDR``, 0 then 1) and
with that pin's net cleared from the start, as the recipe's second attempt clears it. It
reached no marker after its stubborn-tiles pass (35,634 markers after the first pass, 30
minutes 15 seconds at 8 threads, 13.0 GB peak). A make run would start that route without
the pin's net cleared and clear it only if the route stops on it again.

.. code-block:: text

    7_eco_vt_routed SS: worst setup slack -93.3 ps, TNS -5497.4 ps, worst hold slack 18.9 ps
    7_eco_vt_routed FF: worst setup slack 164.1 ps, TNS 0.0 ps, worst hold slack -1.5 ps
    7_eco_vt: setup round 1, 569 cells faster
    7_eco_vt: hold rounds, 2, 1 and 1 cells slower
    8_final SS: worst setup slack -52.7 ps, TNS -1657.5 ps, worst hold slack 18.9 ps
    8_final FF: worst setup slack 164.1 ps, TNS 0.0 ps, worst hold slack 0.3 ps
    8_final SS: clock insertion 917.9 ps, skew 113.6 ps over both levels
    8_final FF: clock insertion 680.7 ps, skew 97.2 ps over both levels
    8_final: 19 clock leaves over 55 ps at a register, worst 64.7 ps
    8_final SS: 1415 port registers, -28.7 ps from the mean of 871.1 ps at
      m_axis_tdata\[371\]_reg, 0 outside 44.45 ps
    8_final: 6 pins over the slew limit
    8_final: 77031 cells, SLVT 5.7%

Every failing setup path now starts at a ``trie_data`` register of the top and ends at a
lane's ``trie_data`` input (worst ``trie_data[104]_reg`` to lane 0, -52.7 ps). The launching
register is clocked at 868.3 ps, 370 ps after lane 0's clock pin, as the tree balances the
top's registers to the lane registers' arrival; the data then take 525 ps across the spine
through eight buffers, each hop with 36 to 50 ps of wire. The insertion rose by 39 ps
against round 1, since the trunk was routed again.

Top sign-off 06
---------------

Round 2's final stage (``build/flow_top_p09``) on lane run 19's views (commit 012f27d's
flow, with the route as described above). Part A, every check but drc, lvs and mutants,
seven jobs on cores 0 to 6 (38 minutes):

.. code-block:: text

    signoff run signoff/frag_resolver.toml -D top_build=build/flow_top_p09 \
      -D lane_views=build/lane_final_19 -D lane_lef=build/lane_views_place/frag_lane.lef \
      -D lane_gds=build/lane_final_19/frag_lane.gds --out build/signoff/frag_resolver_06a -j 7 \
      --only lock,size,design,structure,bench,crossings,coverage,equiv,grid,gatesim,rtl,frozen,
      placement,macros,routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,
      constrained,exceptions,levels,goals,faults,record

.. code-block:: text

    figures: bench_ingress_beats_per_cycle=0.9972 bench_cycles=4607 synth_cells=40075
      die_area_um2=3.657e+05 core_area_um2=3.6275e+05 cell_area_um2=13113
      wire_length_um=2.9982e+06 power_mw=572.02 period_ns=0.889 setup_slack_ns=-0.052735
      hold_slack_ns=-0.01323 timed_endpoints=76848 exceptions=20 excepted_endpoints=1076
    SIGNOFF PARTIAL frag_resolver (not signed off): 22 passed; open: ir, slack, clocks,
      electrical, record; not applicable: frozen, antenna, faults; not run: mutants, drc,
      lvs, rebuilt

.. list-table::
   :header-rows: 1

   * - check
     - top sign-off 05 (back 08)
     - round 1 (part A only)
     - top sign-off 06 (round 2)
   * - setup at SS
     - -157.8 ps, 131 endpoints, TNS -3.808 ns
     - -105.1 ps, 87 endpoints, TNS -1.904 ns
     - -52.7 ps, 88 endpoints, TNS -1.657 ns (``trie_data[104]_reg`` to lane 0)
   * - hold at FF
     - -13.5 ps, 7 endpoints
     - -5.7 ps, 4 endpoints
     - -13.2 ps, 74 endpoints (``s_axis_tuser[0]`` to ``beat_user[0]_reg``)
   * - slew pins over 320 ps (SS, TT, FF)
     - 491, 99, 65
     - 54, 31, 27
     - 6, 0, 0
   * - clock pins over 60 ps at TT
     - 35 (83.3 ps)
     - 2 (77.1 ps)
     - 3 (76.9 ps)
   * - port registers outside 44.45 ps
     - 4 (47.1 ps)
     - 0
     - 0 (worst 36.2 ps at FF)
   * - routing
     - passes
     - 85 M6 and M7 spacing violations against the kept trunk
     - passes: 0 violations, shorts or opens of 82,598 signal nets
   * - IR drop (VDD, VSS)
     - 1.716%, 2.001%
     - VSS 2.0009%
     - 1.716%, 2.001%
   * - levels
     - lane sign-off 08 fails
     - passes (lane sign-off 10)
     - passes
   * - power (TT, workload)
     - 571.2 mW
     - not read
     - 572.0 mW

LVS alone (part B, six jobs, 12 minutes) passes. The flow's 8_final read hold at FF at
+0.3 ps where sign-off, one corner a session, reads -13.2 ps at the ingress inputs; the
project's flat timing reads -7.7 ps there.

The first DRC run (part C, twelve jobs) filled the disk of the build cache with its window
layouts after 571 seconds and stopped (``No space left on device``); the scan-shift run
beside it stopped too. Older sign-off folders were removed and both were started again.
DRC alone (``--only lock,drc``, twelve jobs on cores 0 to 11, 51 minutes) passes:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 3079 s
            note: the deck ran on 748 of the die's 3737 windows; --seed draws others
            note: 519181 markers lie in 18 rules that stock blocks break too, and are not judged

Input hold at FF
----------------

The flow's two-corner session read +0.3 ps of hold at FF where sign-off reads -13.2 ps on
74 ingress inputs. On the final database and the flow's extraction, the path from
``s_axis_tuser[0]`` to ``beat_user[0]_reg/D`` was timed twice (``report_checks -path_delay
min -corner FF``): with both corners loaded, its input delay, which counts from a register
clock pin (``-reference_pin``), starts at 570.2 ps and the path has +5.8 ps; with the fast
corner alone it starts at 561.5 ps and the path misses by 2.9 ps. The rest of the
difference to sign-off (-13.2 ps) was not traced; sign-off extracts each corner on its own.
Hold at the inputs therefore needs a repair session of one corner.

Project checks
--------------

On top sign-off 06's top with lane run 19, the flow's extraction at both levels (``make
checks-*`` with the final netlists and SPEF of both):

.. code-block:: text

    FLAT func SS setup_wns -55.2 ps, setup_tns -1236.5 ps, hold_wns 5.0 ps, hold_tns 0.0 ps
    FLAT func FF setup_wns 176.2 ps, setup_tns 0.0 ps, hold_wns -7.7 ps, hold_tns -29.5 ps
    FLAT shift SS setup_wns 324.8 ps, setup_tns 0.0 ps, hold_wns 8.4 ps, hold_tns 0.0 ps
    FLAT shift FF setup_wns 519.9 ps, setup_tns 0.0 ps, hold_wns -3.9 ps, hold_tns -3.9 ps
    CLOCK func SS insertion 908.2 ps at u_egress_merge.entry[3202]_reg/CLK (limit 595),
      skew 99.4 ps to u_egress_merge.entry[960]_reg/CLK (limit 100), 135779 sinks
    CLOCK func TT insertion 755.5 ps (limit 595), skew 96.3 ps (limit 100)
    CLOCK func FF insertion 675.4 ps (limit 595), skew 97.2 ps (limit 100)
    SLVT frag_resolver: 4362 of 77060 standard cells, 5.66% (limit 28%)
    channels: widest gap in a row 10.872 um (limit 12); lane starting utilization 53.87%

Flat timing fails where the top's sign-off does (setup on the ``trie_data`` paths, hold at
the ingress inputs, the worst at ``s_axis_tuser[0]``). The skew over both levels meets its
limit at every corner for the first time; the insertion does not. The scan shift passes on
these netlists (``make checks-scan-top``, 72 chains, lengths 413 to 2,323, 136,100 of
136,100 scan flops, 86 minutes in Icarus).
