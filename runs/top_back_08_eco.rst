Top back 08: an ECO round on the routed top, routed again whole
================================================================

Top back 07's routed top (``7_route.odb`` of top sign-off 04, routed on lane run 15's views)
was taken through a new ECO stage on the final views of lane run 17. The stage splits the
long clock leaves, puts a buffer in front of every lane input that the top drives too
slowly, mends slew on the extracted wires, repairs setup and hold, routes globally and then
routes the whole top again from those guides. The threshold-voltage round and the final
stage followed as make has them, with ``TOP_ECO_VT_SOURCE`` = 7_eco. Every stage ran by its
script from a copy of the scripts taken at the start (``build/flow_top_e08``), on cores 0
to 7. Timing inside the lanes rests on the abstract SRAM models and is an estimate.

The round
---------

On the extracted routed top the stage found:

.. code-block:: text

    7_eco_routed SS: worst setup slack -69.3 ps, TNS -3566.5 ps, worst hold slack 8.1 ps
    7_eco_routed FF: worst setup slack 154.3 ps, TNS 0.0 ps, worst hold slack -20.9 ps
    7_eco_routed: 1415 pins over the slew limit
    7_eco_routed: 50 clock leaves over 55 ps at a register, worst 156.2 ps
    7_eco_routed: 1151 lane inputs over 120 ps, worst 5662.6 ps at g_lane\[3\].u_lane/test_mode
    7_eco_routed SS: 1415 port registers, +53.0 ps from the mean of 828.6 ps at m_axis_tdata\[395\]_reg

- Clock leaves. Every leaf (a tree buffer whose loads are all registers) with a register
  clock pin over 55 ps at SS was split. The sign-off limit is 60 ps at TT, and the SS slew
  of these pins is 1.03 to 1.15 times their TT slew, so 55 ps at SS takes in every pin
  that fails at TT. The buffer gets a copy of the same master on the same parent net, the
  sinks are halved across the longer side of their box, the farther half moves to the copy,
  and each buffer is placed at its half's centre. 50 leaves were split.
- Lane inputs. The lane's view will be written at 150 ps of input transition at SS. Every
  lane input over 120 ps (30 ps for the new route) got a BUFx4 of its own just outside the
  lane in front of the pin: 1,151 pins, 653 of them ``trie_data``, the worst ``trie_data``
  pin at 672.5 ps. The static test controls and ``scan_in`` pins (up to 5.7 ns, unbuffered
  across the die) were among them.
- Slew. The stage works to 280 ps instead of 320 ps, since every net that it touches gets
  a new route. A driver over that limit got a BUFx12f at the driver, other loads over it a
  BUFx12f at their centre (1,752 buffers), then ``repair_design`` (621 buffers), setup
  repair (209 cells resized, 199 of them to a faster threshold voltage) and hold repair
  with the delay cells (377).

Global route
------------

Routed incrementally, the 7,454 nets on new, resized or moved cells were still in their
first maze passes after 25 minutes, with no line in the log, and the run was stopped.
Without ``-allow_congestion`` the incremental router adds the nets around any overflow and
routes again, up to 30 times. The stage therefore clears every signal wire and routes the
top globally afresh (5.5 minutes, no overflow). The detailed route clears every wire
anyway.

On that first global route the round read -131.4 ps of setup at SS and -51.1 ps of hold at
FF. The new buffers had been placed and repaired without wires: the lane buffers of the
configuration nets sat at the far ends of 40 fF nets that reached them with 387 ps of
slew. The stage now repairs once more on the global routes, as the global-route stage
does (``repair_on_global_routes``: 1,066 buffers on 671 nets, 23 cells resized, 238 hold
buffers), and routes globally again:

.. code-block:: text

    7_eco_groute_repaired SS: worst setup slack 0.6 ps, TNS 0.0 ps, worst hold slack 24.6 ps
    7_eco_groute SS: worst setup slack -61.0 ps, TNS -1089.4 ps, worst hold slack 24.9 ps
    7_eco_groute FF: worst setup slack 187.1 ps, TNS 0.0 ps, worst hold slack -9.6 ps
    7_eco_groute SS: clock insertion 812.4 ps, skew 132.0 ps over both levels
    7_eco_groute: 817 pins over the slew limit, 314 over 320 ps
    7_eco_groute: 51 clock leaves over 55 ps at a register, worst 108.3 ps
    7_eco_groute: 62 lane inputs over 120 ps, worst 181.1 ps at g_lane\[1\].u_lane/trie_data[56]
    7_eco_groute: guides of the split leaves by layer: M1 1546 M2 2902 M3 1694 M4 329 M5 3 M6 1
    7_eco_groute: guides of the other leaves by layer: M1 15238 M2 25692 M3 13311 M4 1655 M5 70 M6 68 M7 29
    7_eco_groute: 74454 cells, SLVT 2.5%

As on back 07, the second global route differs from the first one that the repair priced
(back 07 read -30.0 ps of setup there). The split leaves run on the layers of the tree's
other leaves, mostly M2 and M3. The stage took 35 minutes.

Detailed route
--------------

The whole top was routed again from the guides on eight threads and reached no marker after
14 passes, in 1 h 22 min, close to back 07's course:

.. code-block:: text

    pass        0      1      2     3     4     5    6    10   13   14
    back 07     45554  10785  9032  1828  1199  849  675  142  33   (0 at 16)
    back 08     47668  13415  10173 2107  1150  779  606  113  3    0

Threshold-voltage round and final stage
---------------------------------------

.. code-block:: text

    7_eco_vt_routed SS: worst setup slack -150.8 ps, TNS -4755.1 ps, worst hold slack 21.8 ps
    7_eco_vt_routed FF: worst setup slack 162.1 ps, TNS 0.0 ps, worst hold slack -21.5 ps
    7_eco_vt: setup round 1, 806 cells faster
    7_eco_vt: hold round 1, 62 cells slower      (rounds 2 to 4: 24, 6, 0)
    8_final SS: worst setup slack -87.7 ps, TNS -169.1 ps, worst hold slack 22.9 ps
    8_final FF: worst setup slack 162.1 ps, TNS 0.0 ps, worst hold slack -13.5 ps
    8_final SS: clock insertion 878.9 ps, skew 122.7 ps over both levels
    8_final FF: clock insertion 633.1 ps, skew 93.3 ps over both levels
    8_final: 29 clock leaves over 55 ps at a register, worst 86.9 ps
    8_final: 97 lane inputs over 120 ps, worst 205.2 ps at g_lane\[1\].u_lane/trie_data[56]
    8_final SS: 1415 port registers, -51.6 ps from the mean of 829.5 ps at m_axis_tdata\[118\]_reg, 17 outside 44.45 ps
    8_final: 502 pins over the slew limit
    8_final: 74454 cells, SLVT 3.6%

The worst setup path runs from ``lane_timeout[9]_reg`` into ``cfg_timeout[9]`` of lanes 0
and 4. Its last spine buffer (``place54839``, BUFx5) drives 56.7 fF, and the lane buffer
sees 432.6 ps of slew and 143 ps of wire behind it, where the global route had priced the
net under 280 ps. The other misses are a few ps.

Three figures moved the wrong way:

- Skew over both levels rose from 111.0 to 122.7 ps at SS. The trunk and the lane taps
  were routed again with everything else, and lane 3's clock pin now comes 14.5 ps
  earlier (lane pins 39.1 ps apart, 21.7 ps before).
- 17 egress port registers now lie 44.5 to 51.6 ps ahead of the flow's mean (sign-off
  counts 4 of 1,348, up to 47.1 ps at SS), where one lay 53.0 ps behind it. Each half of a
  split leaf drives half the load, so its registers come earlier. ``m_axis_tdata[118]``,
  ``[477]``, ``[142]``, ``[15]`` and ``m_axis_tid[0]`` sit on
  ``clknet_leaf_18_u_egress_merge.gated_clk`` (split although its worst pin read only 66.1
  ps), ``m_axis_tdata[370]`` and ``m_axis_tuser[20]`` on the copy of leaf 12.
  ``m_axis_tdata[395]``, the late register of back 07, is back inside the window.
- Setup at SS, from -1.9 to -87.7 ps in the flow (from +0.5 ps at sign-off).

Sign-off
--------

Four checks ran on the final database, netlist and GDS, with lane run 17's views and GDS
and the LEF that the top was placed with (``build/signoff/frag_resolver_08e``):

.. code-block:: text

    signoff run signoff/frag_resolver.toml -D top_build=build/flow_top_e08 \
      -D lane_views=build/lane_final_17 -D lane_lef=build/lane_views_place/frag_lane.lef \
      -D lane_gds=build/lane_final_17/frag_lane.gds -j 6 --only slack,clocks,electrical,routing

.. code-block:: text

    fail setup/func/SS: -0.087705 ns (at least 0), lane_timeout[9]_reg/QN to
      g_lane[0].u_lane/cfg_timeout[9]; 7 of 37672 endpoints miss, by 0.1691 ns in all
    fail hold/func/FF: -0.013462 ns (at least 0), u_clk_control.word_data[108]_reg/QN to
      trie_data[108]_reg/D; 7 of 37591 endpoints miss, by 0.03378 ns in all
    fail slew/func/SS: 502 pins over; worst slew_buffer_146877315/A 0.6772 ns (at most 0.32)
    fail slew/func/TT: 100 pins over      fail slew/func/FF: 65 pins over
    fail slew/func/TT: 83.314 ps (at most 60), u_egress_merge.stage_beat[0][389]_reg/CLK;
      35 of 16682 pins over
    fail port_skew/func/SS/clk: 0.047053 ns (at most 0.04445), m_axis_tdata[118]_reg/CLK
      at 0.7294, mean 0.7764; 4 of 1348 port registers over
    fail port_skew/func/TT/clk: 0.047157 ns, 4 over     port_skew/func/FF/clk: 0.046542 ns, 2 over

The second slew line and the port lines are the clocks check. The shift mode fails alike.
Routing passes all six items (33 minutes). The run took 34 minutes and ended
``SIGNOFF PARTIAL`` (slack, clocks and electrical open).

.. code-block:: text

    PASS  routing      6 of 6 items passed, 1993 s
    figures: wire_length_um=2.9831e+06 period_ns=0.889 setup_slack_ns=-0.087705
      hold_slack_ns=-0.013462

The worst slew pin is the input of one of the round's own load buffers, placed at the
centre of its loads at the far end of a long net.

.. list-table::
   :header-rows: 1

   * - figure
     - top sign-off 04 (back 07)
     - back 08
   * - setup at SS (sign-off)
     - +0.5 ps
     - -87.7 ps, 7 endpoints, -0.169 ns in all
   * - hold at FF (sign-off)
     - -13.1 ps, 76 endpoints, -0.33 ns in all
     - -13.5 ps, 7 endpoints, -0.034 ns in all
   * - slew pins over 320 ps at SS, TT, FF (sign-off)
     - 1,408, 275, 238 (worst 583.4 ps)
     - 502, 100, 65 (worst 677.2 ps)
   * - clock-pin slew at TT (sign-off)
     - 152.3 ps, 343 of 16,682 pins over 60 ps
     - 83.3 ps, 35 pins over
   * - port registers from the mean at SS (sign-off)
     - 48.3 ps, 1 of 1,348 over 44.45 ps
     - 47.1 ps, 4 over (2 at FF)
   * - lane inputs over 150 ps at SS (flow)
     - 855, worst 5,662.6 ps (672.5 ps on ``trie_data``)
     - 2, worst 205.2 ps
   * - clock leaves over 55 ps at SS (flow)
     - 50, worst 156.2 ps
     - 29, worst 86.9 ps
   * - clock insertion and skew, both levels (flow, SS)
     - 881.6 ps, 111.0 ps
     - 878.9 ps, 122.7 ps
   * - clock insertion and skew, both levels (flow, FF)
     - 642.9 ps, 88.3 ps
     - 633.1 ps, 93.3 ps
   * - cells at the top
     - 68,815
     - 74,454 (SLVT 3.6%)
   * - router markers
     - 0
     - 0

Open
----

- The round's buffers are placed and first repaired without wires, and the second global
  route moves what the repair priced. Nets of the ECO should get an estimate of their own
  before repair, and the lane inputs of one broadcast net a buffer of their own near the
  driver's side of the spine as well.
- A split leaf must keep its arrival: size the two halves' buffers down, or split only
  where the slew needs it, for leaves that clock port registers.
- The trunk and the lane taps could keep their wires through the whole route.

Not run: drc, lvs, ir and every other sign-off check, the project's own checks (flat timing,
scan shift) and the routed picture. The stage's incremental global route of the first
attempt and the first fresh global route (without the second repair) are not in the flow.
The session of this run cleared the wires of the touched nets first and then every signal
wire before the fresh global route. The committed stage clears every signal wire at once,
which leaves the same database, and its content stamp also takes TOP_GROUTE_ITERATIONS.
