Top sign-off 04: top back 07 on lane run 17's views
====================================================

Top back 07's route (commit 088f070, routed on the views of lane run 15) was taken through
the threshold-voltage ECO and the final stage again on the final views of lane run 17
(commit 3d23914), and its GDS merged with that lane's GDS (``build/flow_top_s04``). The
ECO made 977 cells faster and 476 slower, and changed no wire. Timing inside the lanes
rests on the abstract SRAM models and is an estimate.

.. code-block:: text

    7_eco_vt_routed SS: worst setup slack -69.3 ps, TNS -3566.5 ps, worst hold slack 8.1 ps
    7_eco_vt_routed FF: worst setup slack 154.3 ps, TNS 0.0 ps, worst hold slack -20.9 ps
    8_final SS: worst setup slack -1.9 ps, TNS -1.9 ps, worst hold slack 8.1 ps
    8_final FF: worst setup slack 157.9 ps, TNS 0.0 ps, worst hold slack -13.1 ps
    8_final SS: clock insertion 881.6 ps, skew 111.0 ps over both levels

The ECO's session reports -5,626 ps of setup after its hold rounds, while the final stage
reads -1.9 ps on the same database and sign-off passes setup. The figure comes from that
session and was not traced further.

Sign-off ran every check but drc, lvs and mutants (``-j 7`` on seven cores, with the lane
LEF that the top was placed with):

.. code-block:: text

    signoff run signoff/frag_resolver.toml -D top_build=build/flow_top_s04 \
      -D lane_views=build/lane_final_17 -D lane_lef=build/lane_views_place/frag_lane.lef \
      -D lane_gds=build/lane_final_17/frag_lane.gds -j 7 --only lock,size,design,structure,
      bench,crossings,coverage,equiv,grid,gatesim,rtl,frozen,placement,macros,routing,
      antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,
      exceptions,levels,goals,faults,record

The run took 37 minutes, the last 14 of them in the routing check.

.. code-block:: text

    figures: bench_ingress_beats_per_cycle=0.9972 synth_cells=40075 cell_area_um2=11649
      wire_length_um=2.9226e+06 power_mw=567.39 period_ns=0.889 setup_slack_ns=0.000508
      hold_slack_ns=-0.013108 timed_endpoints=76848
    SIGNOFF FAIL frag_resolver (not signed off): 21 passed; failed: routing; open: slack,
      clocks, electrical, levels, record; not applicable: frozen, antenna, faults; not run:
      mutants, drc, lvs, rebuilt

Routing fails only on its two pending rows, under which nothing fails any more: the top
has no router marker, short or open, and those rows are removed.

.. list-table::
   :header-rows: 1

   * - check
     - top sign-off 03 (back 05)
     - top sign-off 04 (back 07)
   * - slack: setup at SS
     - -49.7 ps, 5 endpoints
     - +0.5 ps (passes)
   * - slack: hold at FF
     - -50.4 ps, 702 endpoints
     - -13.1 ps, 76 of 37,591 endpoints (``u_clk_control.word_data[7]_reg`` to
       ``trie_data[7]_reg``), in func and shift; TT and SS pass
   * - electrical: slew pins over 320 ps
     - 2,664 at SS, 626 at TT, 459 at FF
     - 1,408 at SS (worst 583.4 ps at ``place57772/A``), 275 at TT, 238 at FF
   * - clocks: clock-pin slew at TT
     - 151.4 ps, 352 pins over 60 ps
     - 152.3 ps, 343 pins over 60 ps (``u_clk_running_sync.stage1_reg/CLK``)
   * - clocks: port registers from the mean
     - 77.8 ps, 275 of 1,348 over 44.45 ps
     - 48.3 ps at SS, 1 of 1,348 over (``m_axis_tdata[395]_reg``)
   * - routing
     - 24 markers, 5 shorts
     - 0 markers, 0 shorts, 0 opens of 74,353 nets
   * - ir (estimates)
     - VDD 1.06%, VSS 1.05%
     - VDD 1.71%, VSS 1.99% (limit 2%), worst at the lanes of the east end
   * - levels
     - lane sign-off 03 fails
     - lane sign-off 06 fails (slack, electrical)

The drop rose with the new top although the grid is unchanged. The worst points lie at
the east end, at ``g_lane[7]`` and ``g_lane[3]`` (x 885.8 um), and the total power rose to
567.4 mW. The cause was not looked into, and VSS passes with 0.01 points to spare.

Project checks on the same netlists and the flow's extraction (``build/run_checks04.sh``):

.. code-block:: text

    FLAT func SS setup_wns -148.8 ps, setup_tns -13635.2 ps, hold_wns 8.1 ps, hold_tns 0.0 ps
    FLAT func FF setup_wns 150.8 ps, setup_tns 0.0 ps, hold_wns -13.1 ps, hold_tns -324.1 ps
    FLAT shift SS setup_wns 236.6 ps, setup_tns 0.0 ps, hold_wns 8.1 ps, hold_tns 0.0 ps
    FLAT shift FF setup_wns 441.8 ps, setup_tns 0.0 ps, hold_wns -13.1 ps, hold_tns -324.1 ps
    CLOCK func SS insertion 871.9 ps at m_axis_tdata[395]_reg/CLK (limit 595), skew 93.8 ps to u_egress_merge.entry[1543]_reg/CLK (limit 100), 135779 sinks
    CLOCK func TT insertion 718.7 ps at m_axis_tdata[395]_reg/CLK (limit 595), skew 89.3 ps
    CLOCK func FF insertion 637.7 ps at m_axis_tdata[395]_reg/CLK (limit 595), skew 88.3 ps
    SLVT frag_resolver: 1933 of 68815 standard cells, 2.81% (limit 28%)
    PASS channels: widest gap in a row 10.872 um
    SCAN frag_resolver: 72 chains, lengths 413 to 2323, 136100 of 136100 scan flops
    PASS scan shift frag_resolver

Flat timing disagrees with sign-off's setup at SS. Its worst paths run from the top's
``trie_data`` registers into the lanes' trie inputs: 213 ps of wire from the top's last
buffer (``place55732``, 54.1 fF) to the input of the lane's HB4xp67 hold buffer
(``g_lane[0].u_lane/hold12711``), which arrives there with 639.9 ps of slew and takes
271.9 ps at SS into its 7.8 fF load, so the lane's input path takes 493 ps where the
lane's own budget leaves about 340 ps. Timed alone with the SDC's driving cell, the same
buffer sees 70.8 ps of slew, takes 138.6 ps, and the path has 98.5 ps to spare. The
lane's timing view gives this pin a scalar setup constraint (-106.4 ps rising at SS for
``trie_data[70]``), written at the ideal input transition of an SDC without a driving
cell, so the top's run on the view does not see how slowly the delay cell switches
behind the top's slow edge. The top's slew misses feed these pins. The lane's flow
should therefore repair and write its view at the input transition that the top
delivers (set_input_transition in the lane's constraints), with a faster delay cell at
its inputs, and the top must meet its slew limit at the lane pins.

LVS ran alone afterwards (part B, ``--only lock,lvs``, eight jobs, 12 minutes), since it
took sign-off's process to 29 GB in top sign-off 03. It finds no short and no open among
74,355 nets, every one of the 1,557 ports labelled, and the GDS equal to the database,
with the lanes traced to their pins. It fails only on its pending row, which is removed.

Not run: drc (about eight hours on this machine) and mutants (passed in top sign-off 02
on the same RTL).
