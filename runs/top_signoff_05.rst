Top sign-off 05: top back 08 on lane run 18's views
===================================================

Top back 08's ECO route (``7_eco.odb``, commit e2ee362, made on lane run 17's views) was
taken through the threshold-voltage round and the final stage again on the final views of
lane run 18 (commit f457afe), and its GDS merged with that lane's GDS
(``build/flow_top_s05``). The stages ran by their scripts with the settings of e2ee362.
Timing inside the lanes rests on the abstract SRAM models and is an estimate.

.. code-block:: text

    7_eco_vt_routed SS: worst setup slack -221.2 ps, TNS -21312.5 ps, worst hold slack 21.8 ps
    7_eco_vt: setup round 1, 2013 cells faster     (round 2: 0)
    7_eco_vt: hold round 1, 62 cells slower        (rounds 2 to 4: 24, 6, 0)
    8_final SS: worst setup slack -157.8 ps, TNS -3808.3 ps, worst hold slack 22.9 ps
    8_final FF: worst setup slack 162.1 ps, TNS 0.0 ps, worst hold slack -13.5 ps
    8_final SS: clock insertion 878.9 ps, skew 122.6 ps over both levels
    8_final: 115 lane inputs over 120 ps, worst 199.6 ps at g_lane\[1\].u_lane/trie_data[56]
    8_final: 74454 cells, SLVT 5.2%

Lane run 18's slow view is written at a 150 ps input transition, and every lane input now
meets the lane's port buffer ahead of its hold delay cells. The view therefore asks more of
the top at each lane input than lane run 17's did. On the same route the top's worst setup
slack went from -87.7 ps (back 08 on run 17's views) to -157.8 ps.

Sign-off
--------

Every check but drc, lvs and the mutants ran on seven cores (part A, 42 minutes), and LVS
alone afterwards (part B, seven jobs). Part A:

.. code-block:: text

    signoff run signoff/frag_resolver.toml -D top_build=build/flow_top_s05 \
      -D lane_views=build/lane_final_18 -D lane_lef=build/lane_views_place/frag_lane.lef \
      -D lane_gds=build/lane_final_18/frag_lane.gds -j 7 --only lock,size,design,structure,
      bench,crossings,coverage,equiv,grid,gatesim,rtl,frozen,placement,macros,routing,antenna,
      power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,
      goals,faults,record

.. code-block:: text

    figures: bench_ingress_beats_per_cycle=0.9972 synth_cells=40075 cell_area_um2=12639
      wire_length_um=2.9831e+06 power_mw=571.24 period_ns=0.889 setup_slack_ns=-0.15785
      hold_slack_ns=-0.013462 timed_endpoints=76848
    SIGNOFF FAIL frag_resolver (not signed off): 21 passed; failed: ir; open: slack, clocks,
      electrical, levels, record; not applicable: frozen, antenna, faults; not run: mutants,
      drc, lvs, rebuilt

.. list-table::
   :header-rows: 1

   * - check
     - top sign-off 04 (back 07, lane run 17)
     - top sign-off 05 (back 08, lane run 18)
   * - slack: setup at SS
     - +0.5 ps
     - -157.8 ps on 131 of 37,672 endpoints (TNS -3.808 ns), all lane inputs of lanes 0, 3,
       4 and 7
   * - slack: hold at FF
     - -13.1 ps, 76 endpoints
     - -13.5 ps, 7 endpoints (``u_clk_control.word_data[108]_reg`` to
       ``trie_data[108]_reg``), func and shift
   * - electrical: slew pins over 320 ps
     - 1,408 at SS (worst 583.4 ps), 275 at TT, 238 at FF
     - 491 at SS (worst 677.2 ps at ``slew_buffer_146877315/A``), 99 at TT, 65 at FF
   * - clocks: clock-pin slew at TT
     - 152.3 ps, 343 pins over 60 ps
     - 83.3 ps, 35 pins over (``u_egress_merge.stage_beat[0][389]_reg/CLK``)
   * - clocks: port registers from the mean
     - 48.3 ps at SS, 1 register late
     - 47.1 ps at SS, 4 registers early (``m_axis_tdata[118]_reg``), 2 at FF
   * - routing
     - 0 markers, 0 shorts, 0 opens
     - 0 markers, 0 shorts, 0 opens of 80,021 nets
   * - ir (estimates)
     - VDD 1.71%, VSS 1.99%
     - VDD 1.716%, VSS 2.001% at ``g_lane[3]`` (885.78, 64.773) against 2%
   * - levels
     - lane sign-off 06 fails
     - lane sign-off 08 fails (setup -0.7 ps)

LVS alone (part B, ``--only lock,lvs``, 12 minutes) passes: no short and no open among
80,023 nets, every one of the 1,557 ports labelled, and the GDS equal to the database.

DRC alone (part C, ``--only lock,drc``, twelve jobs, 47 minutes) passes: the deck's 258
rules ran on 748 of the die's 3,737 windows, and its 512,269 markers all lie in 18 rules
that stock blocks break too. The GDS holds every wire, via, pin and cell of the database.
This is the first DRC run to cover a routed top.

.. code-block:: text

    signoff run signoff/frag_resolver.toml -D top_build=build/flow_top_s05 \
      -D lane_views=build/lane_final_18 -D lane_lef=build/lane_views_place/frag_lane.lef \
      -D lane_gds=build/lane_final_18/frag_lane.gds -j 12 --only lock,drc

Setup at the lane inputs
------------------------

Every failing endpoint is a lane input: 83 ``trie_data``, 37 ``cfg_timeout`` (from
``lane_timeout``), 10 ``trie_addr`` and one ``trie_sel``, on the end lanes 0 and 4 (west,
88) and 3 and 7 (east, 43). On the worst paths the last spine buffer drives the ECO's input
buffers of a lane in each row (lanes 0 and 4) over about 50 fF, and the input buffer sees
over 430 ps of slew:

.. code-block:: text

    place56089/Y (BUFx5_ASAP7_75t_SL)           49.6 fF           1214.8
    lane_buffer_8974785/A (BUFx4_ASAP7_75t_SL)  slew 436.9  +145.1 1359.9
    lane_buffer_8974785/Y                       slew 47.1   +95.6  1455.5
    g_lane[0].u_lane/trie_data[109]                              1457.8 arrival
                                                                  1387.5 required  -70.3

The ECO judged these nets on the route before its whole route, at 280 ps, and the new
route took them past that. The remaining lane-side cost is the port buffer and the hold
delay cells behind it, which the view now shows.

Project checks
--------------

On the same netlists and the flow's extraction (``make checks-*`` with the top of this run
and the lane of run 18):

.. code-block:: text

    FLAT func SS setup_wns -156.1 ps, setup_tns -3278.6 ps, hold_wns 19.3 ps, hold_tns 0.0 ps
    FLAT func FF setup_wns 159.0 ps, setup_tns 0.0 ps, hold_wns -13.5 ps, hold_tns -33.8 ps
    FLAT shift SS setup_wns 304.6 ps, setup_tns 0.0 ps, hold_wns 19.3 ps, hold_tns 0.0 ps
    FLAT shift FF setup_wns 505.9 ps, setup_tns 0.0 ps, hold_wns -13.5 ps, hold_tns -33.8 ps
    CLOCK func SS insertion 869.1 ps at u_egress_merge.stage_beat[0][998]_reg/CLK (limit 595),
      skew 106.0 ps to u_egress_merge.entry[960]_reg/CLK (limit 100), 135779 sinks
    CLOCK func TT insertion 712.8 ps (limit 595), skew 97.5 ps (limit 100)
    CLOCK func FF insertion 634.6 ps (limit 595), skew 100.1 ps to m_axis_tdata[118]_reg/CLK
    SLVT frag_resolver: 3853 of 74483 standard cells, 5.17% (limit 28%)

The clock check also reports the worst slew on the tree (208.1 ps at SS, at the input of
``clkbuf_leaf_10_u_egress_merge.gated_clk``, 215.7 ps at FF), which it does not judge
because the SDC sets no clock-path slew limit. It reads the same 208.1 ps at TT as at SS,
which was not traced.

Flat timing and the top's sign-off on the lane's view now agree at SS (-156.1 and
-157.8 ps), where they differed by 149 ps in top sign-off 04. Skew over both levels rose
from 93.8 to 106.0 ps at SS: the whole route moved the trunk, and the lane clock pins now
lie 39.1 ps apart (21.7 ps in top sign-off 04).

Not run
-------

The mutants were not run (they passed in top sign-off 02 on the same RTL). The lane's scan
shift passes on lane run 18's netlist (8 chains, 14,929 scan flops), and the top's on
these netlists (72 chains, lengths 413 to 2,323, 136,100 scan flops, 64 bits each, 0
wrong). Before part C, a diagnosis run of the platform's KLayout deck on three clipped
regions of top sign-off 04's GDS (the west edge at x 0 to 22 um, the spine at x 515 to 545
um and x 400 to 425 um) found no marker inside them outside the rules that stock blocks
also break; that is not a sign-off of either GDS.
