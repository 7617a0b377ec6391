Top back 07: delay cells for hold at the ingress pins
=====================================================

Top run 24's placement was taken through back 06's tree (four register taps a column, gates
at their registers' centre, a trunk three times the minimum width) on the views of lane
run 15, with the settings of ``flow/frag_resolver_back.mk`` at commit 088f070. Every stage
ran by its script from a copy of the scripts taken at the start (``build/flow_top_b07c``),
on seven cores. Timing inside the lanes rests on the abstract SRAM models and is an
estimate.

Hold at the ingress inputs
--------------------------

Back 06 held 10,140 hold buffers, all BUFx2 (the platform bars the HB delay cells), and
most of them sat at the west edge among the ingress pins, where seven 10 um bins were
over 80% cell area. The tree stage had inserted 10,108 of them (its own count, RSZ-0032,
reads 8,642). The ingress registers are not late: at the tree their clock arrivals lie
within -3.4 to +14.8 ps of the top's mean at FF and -11.5 to +19.4 ps at SS (the sign-off
window is 44.45 ps). The need comes from
the input budget itself. An input's hold check starts at the early arrival of the
budget's reference register and ends at the late arrival of the capturing register, and
no common clock path is credited between the two, so the 5% derates on some 520 ps of
clock open a gap of about 75 ps at FF:

.. code-block:: text

    477.2   u_event_counters.count[0][0]_reg/CLK (reference, early)    FF
    551.9   beat_data[225]_reg/CLK (capture, late)
     10.0   clock uncertainty
      6.1   library hold time
    568.1   data required time; the input arrives at 478.9 ps without buffers

Each of the 704 ingress registers therefore needed about 90 ps, which took ten BUFx2 of
about 9.5 ps each.

We tried to clock the registers behind the ingress gate two delay stages (40 ps at SS)
ahead of the rest. Hold buffers fell only from 4,317 to 4,199, since the registers that
they feed then missed hold instead (4,978 failing endpoints before repair against 3,574),
47 ingress registers came to -45.6 ps from the mean at SS, over the window, and the skew
over both levels at the tree rose from 80.6 to 94.0 ps. The flow keeps the registers at
the mean.

The fix is the delay cells. Hold repair now frees HB1xp67 to HB4xp67 (LVT) around
``repair_timing -hold`` alone and bars them again afterwards, as the lane does. HB4xp67
gives 30 to 40 ps at FF in 0.378 um, where BUFx2 gives about 10 ps in 0.27 um, so each
ingress input now takes two HB4xp67. Hold buffers within 40 um of the west edge are also padded a
site a side before each legalization. Padding every hold buffer crashed the legalizer
(segfault in ``PlacementDRC::checkPadding``), which the west strip alone does not. At
global route the padding changed no bin's density (72% either way), and setup and hold
moved within the noise of the route (-30.0 and -15.6 ps with it, -36.9 and -12.5 ps in
trial b07d without it). It stays, since it keeps the chains' pins apart.

.. list-table::
   :header-rows: 1

   * - figure
     - back 05
     - back 06
     - back 07
   * - hold buffers at the tree
     - 6,956 BUFx2
     - 10,108 BUFx2
     - 4,317 HB4xp67
   * - hold buffers after global route
     - 6,956 BUFx2
     - 10,140 BUFx2
     - 4,461 HB4xp67
   * - cells after global route
     - 69,237
     - 72,957
     - 68,786
   * - 10 um bins over 80%
     - 4
     - 7
     - 0
   * - densest bin, hold buffers in it
     - 88%, 637
     - 88%, 657
     - 72%, 291

Global route and repair
-----------------------

Repair on the global routes ran with ``repair_design`` (TOP_GROUTE_REPAIR_DESIGN = 1):
1,541 buffers on 918 nets over the slew limit, then setup repair and 148 hold buffers.

.. code-block:: text

    6_groute_repaired SS: worst setup slack 1.0 ps, TNS 0.0 ps, worst hold slack 27.6 ps
    6_groute_repaired FF: worst setup slack 179.1 ps, TNS 0.0 ps, worst hold slack 5.0 ps
    6_groute SS: worst setup slack -30.0 ps, TNS -195.5 ps, worst hold slack 20.7 ps
    6_groute FF: worst setup slack 175.0 ps, TNS 0.0 ps, worst hold slack -15.6 ps
    6_groute SS: clock insertion 804.9 ps, skew 121.3 ps over both levels

Both global routes had no overflow. The second one, from scratch on the repaired
placement, again differs from the first that repair priced. Its extraction still shows
369 pins over the slew limit (1,293 in back 06 without ``repair_design``). The skew over
both levels rose from 108.2 ps (back 06) to 121.3 ps, set by ``m_axis_tdata[395]_reg``
at 804.9 ps, 15 ps later than in back 06 on the same tree. The port registers stay within
the window at the tree's estimate (egress -19.6 to +40.6 ps at SS, ingress -10.9 to
+19.2 ps).

Detailed route
--------------

The detailed route on eight threads followed back 05's course and ended with no marker
after 16 passes, in 1 h 21 min (peak 14.6 GB). After pass 0 the markers were mostly
``eolKeepOut`` and shorts on M2 to M4, as in back 06, but a quarter fewer.

.. code-block:: text

    pass        0      1      2     3     4     5    6    10   13   16   20
    back 05     45602  11519  8939  1874  1126  710  539  168  61   29   24
    back 06     58688  22669  19869 10685 9385  (stopped)
    back 07     45554  10785  9032  1828  1199  849  675  142  33   0

Back 05 and back 07 start from about the same cell count (69,237 and 68,786), where back
06 started from 72,957 with some 3,000 more BUFx2 packed at the west edge. The wider
trunk, which back 06 also named as a candidate, is the same in back 06 and back 07, so
the crowding at the ingress pins is the likely cause of back 06's slow route.

ECO and final stage
-------------------

The threshold-voltage ECO (``7_eco_vt``) and the final stage then ran as make's rules
would, with ``TOP_ROUTED_SOURCE`` = 7_eco_vt, and the GDS rule merged the lanes of lane
run 15.

.. code-block:: text

    7_eco_vt_routed SS: worst setup slack -69.3 ps, TNS -3253.8 ps, worst hold slack 8.1 ps
    7_eco_vt_routed FF: worst setup slack 154.3 ps, TNS 0.0 ps, worst hold slack -20.9 ps
    7_eco_vt: setup round 1, 880 cells faster     (round 2: 0)
    7_eco_vt: hold round 1, 207 cells slower      (rounds 2 to 4: 159, 80, 30)
    8_final SS: worst setup slack -1.9 ps, TNS -1.9 ps, worst hold slack 8.1 ps
    8_final FF: worst setup slack 157.9 ps, TNS 0.0 ps, worst hold slack -13.1 ps
    8_final SS: clock insertion 881.6 ps, skew 100.0 ps over both levels
    8_final FF: clock insertion 642.9 ps, skew 88.3 ps over both levels
    rail jumpers: 336 wanted, 318 added, 18 without a free track

After its hold rounds the ECO's own report read -5,626 ps of setup at both corners. A
fresh session on the ECO's database and the same extraction reads -1.9 ps, as the final
stage does, so that figure comes from the ECO session's incremental timing and not from
the design. It was not looked into further.

Sign-off
--------

Six checks ran on the final database, netlist and GDS, with the placement's synthesis
netlist and the views, LEF and GDS of lane run 15 (``build/signoff/frag_resolver_07a``):

.. code-block:: text

    signoff run signoff/frag_resolver.toml -D top_build=build/flow_top_b07c \
      -D lane_views=build/lane_final_15 -D lane_lef=build/lane_views_place/frag_lane.lef \
      -D lane_gds=build/lane_final_15/frag_lane.gds -j 3 \
      --only slack,clocks,electrical,routing,parasitics,placement

.. list-table::
   :header-rows: 1

   * - check
     - top sign-off 03 (back 05)
     - back 07
   * - slack
     - setup -49.7 ps at SS (5 endpoints); hold -50.4 ps at FF (702), -22.4 ps at TT (96),
       -1.1 ps at SS (2)
     - setup passes (+1.1 ps at SS); hold -13.1 ps at FF (76 endpoints, -0.33 ns in all,
       worst ``u_clk_control.word_data[7]_reg`` to ``trie_data[7]_reg``), +5.6 ps at TT,
       +8.1 ps at SS
   * - electrical
     - 2,664 slew pins at SS (worst 598.3 ps), 626 at TT, 459 at FF
     - 1,282 slew pins at SS (worst 583.4 ps at ``place57772/A``), 272 at TT, 237 at FF
   * - routing
     - 24 markers, 5 shorts
     - no marker and no short; fails only on its two pending rows, which nothing fails under
   * - clocks
     - clock-pin slew 151.4 ps at TT (352 pins); port registers up to 77.8 ps from the mean
       (275 of 1,348)
     - clock-pin slew 152.3 ps at TT (343 pins, ``u_clk_running_sync.stage1_reg``); one port
       register, ``m_axis_tdata[395]_reg``, 48.3 ps from the mean at SS (46.7 at TT, 47.8 at
       FF) against 44.45 ps
   * - placement, parasitics
     - pass
     - pass

The run ended ``SIGNOFF FAIL``, on routing's two stale pending rows. Sign-off reads a skew
of 103.2 ps and a mean top register arrival of 775.8 ps at SS.

Open
----

- Hold at FF on 76 endpoints (-13.1 ps), the worst into ``trie_data`` and
  ``m_axis_tdata`` registers, which the threshold-voltage ECO could not mend.
- 1,282 slew pins at SS. Repair on the first global routes left 369 pins over the limit on
  the second, and the routed top has no slew repair of its own.
- ``m_axis_tdata[395]_reg`` is clocked 48 ps after the mean at every corner, and sets the
  flow's skew over both levels (100.0 ps at SS) and insertion (881.6 ps). It hangs on a
  long leaf of the egress port gate's tree (``clkbuf_leaf_8_u_egress_merge.gated_clk``,
  30 sinks, 42.6 fF), whose buffer takes 98.8 ps and its wire 33.2 ps more at SS, with
  106 ps of slew at the pin. A smaller cluster diameter for that tree is the next step.
- Clock-pin slew (152.3 ps at TT against 60 ps) stands as on back 05's tree.

Not run: drc (hours on this machine), lvs (29 GB alone), ir, and every other sign-off
check, the project's own checks (flat timing, clock insertion and skew, scan shift) and
the routed picture.
