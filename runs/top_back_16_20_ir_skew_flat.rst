Top back 16 to 20: supply straps over the lanes' centre lines, skew floor and setup margins
=========================================================================================

Top sign-off 08 (top back 15) left three items open: the top's VSS drop (2.001% against
2%), and in the project's own checks the clock skew over both levels (117.9 ps at SS
against 100 ps) and the flat setup of the ingress inputs (-12.9 ps). These runs take
each in turn on top back 15's routed database. None changes a wire of a signal net:
top back 16 adds supply shapes in the final stage, top backs 17 to 20 change only
threshold-voltage flavours in the threshold-voltage round, and carry the same supply
shapes. Each ran from copies of the scripts taken at its start (``build/stage.sh``), on lane run 19's views. Timing inside
the lanes and all power rest on the abstract SRAM models and are estimates.

Where the VSS drop sat
----------------------

Sign-off's IR check feeds a hardened lane's current into the middle of each of the
lane's M6 supply pins (0.288 um wide, full lane width, 5.4 um apart), so that it runs
along the pin to the nearest top M7 strap of its net. Its current report on top sign-off
08 shows it: on lane 3's VSS pins 1.72 mA flows from x 885.78 (the lane's centre line)
to the strap at 888.68 um, and 0.70 mA to the one at 877.88 um.

Sign-off's own IR script for VSS (its ``ir/VSS.tcl``, one thread, about six minutes
each) was run again on the database of top sign-off 08 with one layer's sheet
resistance halved at a time:

.. list-table::
   :header-rows: 1

   * - layer halved
     - VSS drop
   * - none (top sign-off 08)
     - 14.0 mV (2.001%) at lane 3
   * - M8 and M9
     - 11.0 mV (1.57%)
   * - M7
     - 13.4 mV (1.91%)
   * - V6, V7 and V8
     - 13.7 mV (1.96%)
   * - M6
     - 9.9 mV (1.41%)

M6, in the lane's pins, carries the largest share. The lanes whose centre lines lie far
from a strap of the net drop most: lane 3 (VSS strap 2.9 um off) 14.0 mV, lane 7 (same
x) 12.9, lane 0 (2.57 um) 11.6, lane 1 (0.7 um) 10.4 mV.

Top back 16: straps over the lanes' centre lines
-------------------------------------------------

``add_lane_centre_straps`` (``flow/top/pdn_patch.tcl``, called by the final stage after
the edge-rail jumpers) puts one M7 strap of a net over the centre line of each lane whose
nearest strap of that net lies more than 1.5 um off it: as wide as the grid's M7 straps
(0.544 um), from the lane's lowest to its highest M6 supply pin, on the free column
nearest the centre line that keeps the grid's pair spacing (0.48 um) to every other M7
shape, with the grid's own V6 array on each crossed M6 pin of its net and its own V7
array under each M8 strap of its net. It stops with an error when a lane finds no free
column or a strap meets no M8 strap. No signal wire runs on M7 within 1.5 um of any
lane's centre line (top back 15's DEF).

Sign-off's own IR script on top back 15's database with the ten straps added (before the
final stage took them in) read VSS 10.9 mV (1.56%) at lane 3 and VDD 10.3 mV (1.47%) at
lane 7, from 2.001% and 1.72%. Top back 16 is top back 15's threshold-voltage round with
the new final stage: the same timing (flow +0.1 ps setup at SS, +5.0 ps hold at FF),
since no M7 signal wire runs beside the straps.

.. code-block:: text

    lane centre straps: g_lane\[3\].u_lane VSS at x 885.780 (nearest strap 2.900 um away), 24 V6 and 13 V7 arrays
    lane centre straps: 10 added, 0 without a free column

Top back 17: a skew floor for the top's registers
--------------------------------------------------

The project's flat clock check of top sign-off 08 measured 117.9 ps of skew at SS from
lane 0's latest register (921.3 ps) to ``u_egress_merge.entry[960]_reg`` (803.4 ps). Two
readings of the flow were off:

- The flow took a lane's latest register as its clock pin plus its view's latest clock
  path (306.0 ps at SS). The flat check finds 328.1 ps behind lane 0's pin: the view
  leaves out the SDC's 5% late derate (321.3 ps with it) and times the lane's clock pin
  at an ideal edge (the other 6.8 ps).
- The top's own registers read the same in the flow and in the flat check once the
  port's driver (9.8 ps, the SDC's driving cell) is taken off; the note of top sign-off
  08 that put 9.7 ps of the gap on a two-corner session was wrong. A single-corner
  scratch session on the same database reads ``entry[960]_reg`` at 813.1 ps, as the
  flow did.

The early egress entries had at least 454 ps of setup slack from their outputs, at least
361 ps at their inputs and at least 28.6 ps of hold slack at SS (scratch session). The threshold-voltage
round now raises the top's registers that come more than 90 ps ahead of the latest sink
(its skew floor, ``flow/top/7_eco_vt.tcl``): their leaf buffers take slower flavours, the
buffer ahead of a leaf once it is at RVT, and a swap is undone where a register below it
keeps less than 0 ps of setup from its output or 5 ps of hold at its data or scan input.
On top back 17, 54 buffers went slower, three were kept for hold:

.. code-block:: text

    7_eco_vt: skew floor at SS 834.3 ps (latest sink 924.3 ps), 567 registers below it
    7_eco_vt: skew floor at SS 834.3 ps (latest sink 924.3 ps), 0 registers below it
    CLOCK func SS insertion 921.3 ps at g_lane[0].u_lane/..., skew 106.4 ps to u_ingress_spine.middle_high_lane[4]_reg/CLK (flat check)

The earliest sinks are now the early taps' registers, which the floor leaves to the
patch rounds' own rule: ``middle_high_lane[4]_reg`` (814.9 ps flat) and the
configuration registers ``trie_data[113]_reg`` and ``trie_data[114]_reg`` (817.8 and
818.9 ps), whose leaf (``clkbuf_leaf_9_clk_top_tap2_registers_sw_clk_early``) has as
little as 5.1 ps of setup slack from its registers' outputs.

Top back 18: setup margin on the data inputs
--------------------------------------------

The flat timing counts the port budgets from the register at the mean arrival over both
levels, a lane register 14.7 ps later than sign-off's (``u_dispatcher.pending_beat[69]_reg``),
so the ingress inputs that sign-off passed by 1.7 ps missed by 12.9 ps flat. A scratch
session on top back 16 found 63 ingress ports under 15 ps of setup slack at SS, each
with 36.0 to 55.9 ps of hold slack at FF; the path of ``s_axis_tuser[82]`` holds three HB4
delay cells (256 ps at SS). The threshold-voltage round's setup rounds now also take
faster flavours on paths from the data inputs with less than 20 ps of slack
(``TOP_ECO_VT_INPUT_SETUP_MARGIN``). Top back 18 is top back 17 with that rule:

.. code-block:: text

    7_eco_vt: setup round 1, 1573 cells faster
    8_final SS: worst setup slack 0.7 ps, TNS 0.0 ps, worst hold slack 18.0 ps
    8_final FF: worst setup slack 175.5 ps, TNS 0.0 ps, worst hold slack 5.0 ps
    8_final: 77565 cells, SLVT 6.9%
    FLAT func SS setup_wns -5.6 ps, setup_tns -5.6 ps, hold_wns 18.0 ps (flat check)
    FLAT func FF setup_wns 161.4 ps, hold_wns 5.0 ps (flat check, passes)

The ingress inputs no longer fail flat. The one flat miss left is
``trie_data[41]_reg`` to ``g_lane[0].u_lane/u_trie_walker.u_child.write_data[41]``,
where the top's view of lane 0 reads +1.1 ps: the flat reading of a configuration path
into lane 0 is 6.7 ps worse than the view's.

Top back 19: lanes held to the skew (not taken)
-----------------------------------------------

Top back 19 tried to close the skew as well: the lane clock steps of the
threshold-voltage round undone where a lane's latest register (at the late derate) would
come more than 90 ps after the earliest sink, the early taps' registers under the skew
floor, and the setup rounds run to 10 ps of margin. Lanes 0 and 4 kept their SLVT taps
(skew 104.7 and 105.8 ps by the rule, measured against the egress entries before the
floor raised them), the early leaf of the ``trie_data`` registers was kept (its
registers at -4.2 ps), and the final stage read -4.9 ps of setup at SS on
``trie_data[33]_reg`` into lane 0, with every top cell of the path at SLVT. The
configuration paths into lanes 0 and 4 bind both figures: with their launch and capture
clocks 100 ps apart they miss setup by about 5 ps on the top's view of the lane and by
about 12 ps flat. Closing both needs those paths faster (wider drivers or buffers on
their 380 um run, or fewer of the lane's own input delay cells: inside lane 0 the path
of ``trie_data[41]`` crosses a BUFx2 and an HB4 delay cell, 190 ps at SS), which no
threshold-voltage swap gives. The code of this run was not kept.

Top back 20: a 10 ps setup margin and later lane clocks
-------------------------------------------------------

With the skew open either way, top back 20 closes the flat timing. The setup rounds take
gates faster on paths below 10 ps of slack (``TOP_ECO_VT_SETUP_MARGIN``; a margin of 0
had left four LVT buffers on the path of ``trie_data[41]``), and a lane's clock steps may
bring its latest register up to 10 ps (less the guard) past the latest other sink
(``TOP_ECO_VT_CLOCK_LANE_ALLOWANCE``): lanes 0 and 4 take RVT taps and RVT delay buffers
ahead of them.

.. code-block:: text

    7_eco_vt: clk_lane_tap0_delay1 to BUFx2_ASAP7_75t_R for g_lane\[0\].u_lane, inputs from -40.5 to -33.3 ps
    7_eco_vt: clk_lane_tap4_delay1 to BUFx2_ASAP7_75t_R for g_lane\[4\].u_lane, inputs from -19.7 to -12.6 ps
    7_eco_vt: 111 clock buffers slower
    7_eco_vt: setup round 1, 1597 cells faster
    8_final SS: worst setup slack 10.6 ps, TNS 0.0 ps, worst hold slack 18.4 ps
    8_final FF: worst setup slack 176.8 ps, TNS 0.0 ps, worst hold slack 5.0 ps
    8_final: 77565 cells, SLVT 6.9%
    FLAT func SS setup_wns 0.5 ps, setup_tns 0.0 ps, hold_wns 18.4 ps (flat check, passes)
    CLOCK func SS insertion 931.5 ps at g_lane[4].u_lane/..., skew 116.6 ps to u_ingress_spine.middle_high_lane[4]_reg/CLK (flat check)

The threshold-voltage round's own corner report after its setup rounds read -1916.0 ps
at SS, where its timing report at the end of the same session, the final stage's new
session and the flat check read +10.6, +10.6 and +0.5 ps; top back 19 showed the same
(-927.1 ps against -4.9 ps). The rounds pick their gates from ``find_timing_paths``; the
corner report reads each corner's worst slack, which did not follow the swaps. The
figures of a new session stand.

The trade-off, on the flat checks:

.. list-table::
   :header-rows: 1

   * - run
     - flat setup at SS
     - skew over both levels at SS
     - setup at SS on the top's view
   * - top back 15 (top sign-off 08)
     - -12.9 ps (ingress inputs)
     - 117.9 ps
     - +0.7 ps (sign-off)
   * - top back 18
     - -5.6 ps (``trie_data[41]`` into lane 0)
     - 106.4 ps
     - +0.7 ps (flow)
   * - top back 20
     - +0.5 ps
     - 116.6 ps
     - +10.6 ps (flow)

Top back 20 meets timing on both readings and misses the skew by 16.6 ps; top back 18
missed both. Top back 20 is the database of top sign-off 11.

Sign-off runs
-------------

Each ran on lane run 19's views, from the repository as committed at its start.

- Top sign-off 09 (top back 16): every check but DRC, LVS and mutants, with
  ``--record``, and LVS alone. 26 checks passed (setup +0.7 ps at SS, hold +5.0 ps at
  FF, ir with VSS 1.56% and VDD 1.47%, grid, routing) and LVS passed; DRC was not run
  on this database.
- Top sign-off 10 (top back 18): the kernel ended its first part for memory after slack,
  corners, electrical and parasitics had passed, while two of the project's flat
  sessions (10.5 GB each) ran beside it; its DRC run was stopped when top back 20 took
  its place.
- Top sign-off 11 (top back 20): split as before; stopped after 37 minutes (ir, slack and
  14 more checks had passed) for one whole run.
- Top sign-off 12 (top back 20): the whole ``signoff run`` with ``--record``, 12 jobs on
  15 cores, with nothing else beside it but the project's own checks, one session at a
  time.

Top sign-off 12, the whole run:

.. code-block:: text

    PASS  slack        42 of 42 items passed, 974 s
    PASS  ir           2 of 2 items passed, 2086 s
    PASS  lvs          7 of 7 items passed, 1658 s
    PASS  mutants      2 of 2 items passed, 1582 s
    PASS  clocks       16 of 16 items passed, 2723 s
    PASS  routing      6 of 6 items passed, 4032 s
    PASS  drc          3 of 3 items passed, 4773 s
          note: the deck ran on 748 of the die's 3737 windows; --seed draws others
          note: 522256 markers lie in 18 rules that stock blocks break too, and are not judged
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=572.42 period_ns=0.889 setup_slack_ns=0.010573 hold_slack_ns=0.005035 ...
    SIGNOFF PASS frag_resolver: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The IR check read 1.56% on VSS and 1.47% on VDD, the mutants check 93.3%; hold is +18.4
ps at SS and +11.8 ps at TT; the clocks check's figures are 86.8 ps of clock skew and
68.4 ps of port-register skew. The whole run took about 77 minutes.

Project checks on top back 20 (one mode and corner a session, the lane's final netlist
and parasitics of lane run 19):

.. code-block:: text

    FLAT func SS setup_wns 0.5 ps, setup_tns 0.0 ps, hold_wns 18.4 ps, hold_tns 0.0 ps
    FLAT func FF setup_wns 161.5 ps, setup_tns 0.0 ps, hold_wns 5.0 ps, hold_tns 0.0 ps
    FLAT shift SS setup_wns 323.4 ps, setup_tns 0.0 ps, hold_wns 18.4 ps, hold_tns 0.0 ps
    FLAT shift FF setup_wns 516.6 ps, setup_tns 0.0 ps, hold_wns 5.0 ps, hold_tns 0.0 ps
    CLOCK func SS insertion 931.5 ps at g_lane[4].u_lane/u_granule_map.g_ctx[5].map_q[133]$_SDFF_PP0_/CLK (limit 595), skew 116.6 ps to u_ingress_spine.middle_high_lane[4]_reg/CLK (limit 100)
    CLOCK func TT insertion 765.6 ps at g_lane[4].u_lane/..., skew 101.5 ps to u_egress_merge.entry[960]_reg/CLK (limit 100)
    CLOCK func FF insertion 678.9 ps at g_lane[4].u_lane/..., skew 101.7 ps to u_egress_merge.read_slot[7]_reg/CLK (limit 100)
    SLVT frag_resolver: 5344 of 77594 standard cells, 6.89% (limit 28%)
    PASS channels: widest gap in a row 10.872 um
    PASS lane starting utilization (53.87%)

The same checks on top back 18: flat func SS -5.6 ps, func FF, shift SS and shift FF
pass; clock skew 106.4, 94.5 and 97.3 ps at SS, TT and FF; SLVT 6.90%.

Not run
-------

The scan shift simulation was not run on top back 16 to 19 (86 minutes a run); on top
back 20 it was started after top sign-off 12 and stopped unfinished after 97 minutes, at
the end of the working session, so it has no result. Their threshold-voltage rounds and
final stages swap flavours and add supply shapes and, by their code, reconnect no scan
pin. The flat checks of top back 17 and 19 ran only where quoted. The
code of top back 19 was not kept.
