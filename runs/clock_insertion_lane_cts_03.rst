Clock insertion over both levels: lane clock tree 03 and the top's trunk trials
==============================================================================

The project's clock check reads 921.3 ps of insertion at SS from the corner pin on top
back 22 with lane run 19's views (759.2 ps at TT, 674.5 ps at FF), against the
specification's 595 ps, which the plan shares as 420 ps from the corner pin to the
farthest lane pin, 150 ps inside a lane and 25 ps of margin. This record reads where the
time goes at both levels, tries the one setting of the lane's tree that its path points
at, and tries the trunk's stage spacing and buffer. Timing inside the lanes rests on the abstract SRAM models and is an estimate.

Where the time goes: the trunk
------------------------------

A timing session at SS on top back 22's final database and parasitics (the top's SDC,
``report_checks -format full_clock_expanded``), the capture clock to lane 3's clock pin:

.. code-block:: text

     1    1.9   20.0    6.7  895.7 ^ clk (in)
     1   11.7   14.2   19.2  914.9 ^ clk_trunk_root/Y (BUFx16f_ASAP7_75t_SL)
     1   12.0   14.9   27.3  942.2 ^ clk_trunk_north_1/Y (BUFx16f_ASAP7_75t_SL)
     1   18.4   16.3   28.0  970.2 ^ clk_trunk_north_2/Y (BUFx16f_ASAP7_75t_SL)
     1   24.1   21.2   39.4 1009.6 ^ clk_trunk_east_1/Y (BUFx16f_ASAP7_75t_SL)
     1   21.6   20.6   47.8 1057.4 ^ clk_trunk_east_2/Y (BUFx16f_ASAP7_75t_SL)
     1   28.9   18.8   46.4 1103.8 ^ clk_trunk_east_3/Y (BUFx16f_ASAP7_75t_SL)
     2   41.9   40.2   70.6 1174.4 ^ clk_trunk_east_4/Y (BUFx16f_ASAP7_75t_SL)
     1   27.7   18.9   46.6 1220.9 ^ clk_trunk_east_branch_1/Y (BUFx16f_ASAP7_75t_SL)
     2   46.0   43.4   73.3 1294.3 ^ clk_trunk_east_branch_2/Y (BUFx16f_ASAP7_75t_SL)
     3   20.9   26.4   46.5 1340.8 ^ clk_trunk_column3_1/Y (BUFx16f_ASAP7_75t_SL)
     1    1.8   16.6   32.3 1373.1 ^ clk_lane_tap3_delay1/Y (BUFx2_ASAP7_75t_L)
     1    8.8   21.7   18.2 1391.3 ^ clk_lane_tap3/Y (BUFx6f_ASAP7_75t_SL)
                26.7    5.1 1396.4 ^ g_lane[3].u_lane/clk (frag_lane)

The trunk runs from the corner pin at (9.7, 0.0) north to the spine at y = 182 um, east
to its branch point at x = 532 um (``clk_trunk_east_4``), and from there east and west to
the four columns, so that every lane pin gets the same latency: the way to lane 3's tap
at (908, 130) is about 1,130 um long, and the west lanes' way is as long through the
branch point. The late arrival at the lane pins is 567.3 to 603.0 ps at SS (the flow's
final report). By stage:

- The two north stages, 90 um apart, take 27 to 32 ps each (0.30 to 0.35 ps per um).
- The east stages, 118 to 131 um apart, take 39 to 54 ps each (0.30 to 0.43 ps per um).
- The two stages that drive two loads each (42 to 47 fF), ``clk_trunk_east_4`` at the
  branch point and ``clk_trunk_east_branch_2``, take 71 to 83 ps.
- The taps of the end lanes (0, 3, 4 and 7) have a delay buffer ahead of them for the
  equal latency (26 to 32 ps on lanes 0 and 3), and each tap takes 18 to 26 ps.

The trunk's wires are drawn three times the minimum width, but the extraction reads
them at single width (12 ohm per um on M6, see the trunk's settings in the top's flow),
so the width buys nothing in the figures. At about 0.33 ps per um, the
1,130 um to the farthest tap alone take about 375 ps; with the corner pin, the tap and
its balance buffer the trunk cannot come much below 430 ps in this extraction, against
its 420 ps share.

Top clock trunk trials (not taken)
----------------------------------

The top's clock-tree stage of commit c78fb82, run up to its report of the lanes' clock
pins (placement parasitics, clock wires at M6's resistance and capacitance, before the
taps are padded), on the placed top of ``make signoff``'s clean build, three threads:

.. list-table::
   :header-rows: 1

   * - trial
     - trunk buffer, ``TOP_TRUNK_SPACING``
     - trunk nets
     - lane clock pins at SS
   * - the flow's trunk
     - BUFx16f, 160 um
     - 15
     - 517.9 to 525.7 ps (the same as the clean build's own tree stage)
   * - shorter stages
     - BUFx16f, 90 um
     - 24
     - 558.6 to 565.8 ps
   * - longer stages
     - BUFx16f, 240 um
     - 11
     - 520.9 to 556.1 ps
   * - stronger buffer
     - BUFx24, 160 um
     - 15
     - 546.6 to 555.2 ps

Each other trunk is later: at 90 um the buffers' own delay outweighs the shorter
wires, at 240 um the west columns' branches fall behind, and the BUFx24's larger input
loads each stage before it. The flow's trunk is the best of the four, about 100 ps over
its share at placement and 147 to 183 ps over it routed.

Where the time goes: the lane's tree
------------------------------------

A timing session at SS on lane run 19's final database and parasitics (the lane's SDC,
port driven by a BUFx2), the capture clock of its latest register (348.7 ps):

.. code-block:: text

     2    3.8   33.9   13.3  902.3 ^ clk (in)
     1    3.0   10.8   19.8  922.1 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_SL)
     1    2.5   13.6   17.5  939.6 ^ wire7787/Y (BUFx3_ASAP7_75t_SL)
     2    8.9   25.0   21.9  961.5 ^ wire7786/Y (BUFx6f_ASAP7_75t_L)
     1   10.8   35.4   27.7  989.2 ^ max_length7785/Y (BUFx4f_ASAP7_75t_SL)
     2   10.9   16.7   31.6 1020.8 ^ clkbuf_1_1_0_clk/Y (BUFx16f_ASAP7_75t_SL)
     4   18.1   21.8   25.0 1045.8 ^ clkbuf_2_3_0_clk/Y (BUFx16f_ASAP7_75t_SL)
     5   17.9   22.1   28.7 1074.5 ^ clkbuf_4_15_0_clk/Y (BUFx16f_ASAP7_75t_SL)
     5   14.5   20.7   23.2 1097.7 ^ max_length7807/Y (BUFx12f_ASAP7_75t_SL)
     5   15.0   21.2   21.9 1119.6 ^ max_length7806/Y (BUFx12f_ASAP7_75t_SL)
     8   15.3   19.1   28.8 1148.4 ^ clkbuf_leaf_97_clk/Y (BUFx16f_ASAP7_75t_SL)
    15   11.6   32.0   29.3 1177.7 ^ u_granule_map.g_ctx[5].u_map_gate.u_icg_clone19/GCLK (ICGx5_ASAP7_75t_SL)
                34.9    4.8 1182.5 ^ u_granule_map.g_ctx[5].map_q[133]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)

Eleven stages lie between the port and the register, 17 to 32 ps each. Five of them are
repeaters on long clock wires (the tree builder's own and the tree stage's repair of every
clock wire over ``LANE_CTS_MAX_WIRE``, 40 um): three on the root's wire from the clock pin at the middle of the north edge
(113, 126.9) to the tree's first branch, two below the fourth level. The earliest
register comes at 304.2 ps, so the whole tree is deep, not one branch: 6,190 registers
arrive between 300 and 320 ps, 8,648 between 320 and 340 ps and 101 later. The farthest sink lies
238 um (Manhattan) from the clock pin; at the trunk's 0.33 ps per um, the wire alone
would take about 80 ps, and the root, one gate copy, one leaf buffer and the port about
100 ps more, so 150 ps is at the bound of any buffered tree over this outline.

Lane clock tree 03: fewer wire repeaters (not taken)
----------------------------------------------------

The lane's clock-tree stage of commit c78fb82, run up to its tree report (the
``5_cts_tree`` lines, before its timing repair) on the placed lane of the same commit
(its whole tree stage in the clean build of ``make signoff`` repeats the figures of the
tree that lane runs 17 to 19 share: 348.0 ps of insertion and 37.7 ps of skew at SS), three threads, with the repeaters' wire limit raised:

.. list-table::
   :header-rows: 1

   * - trial
     - ``LANE_CTS_MAX_WIRE``, buffers
     - repeaters
     - insertion at SS, FF
     - skew at SS, FF
     - tree pins over 60 ps of slew (worst)
   * - lane run 19's tree
     - 40 um, BUFx12f and BUFx16f
     - (every wire over 40 um)
     - 349.2 ps, 225.7 ps
     - 37.3 ps, 29.8 ps
     - 0 (47.3 ps)
   * - 03a
     - 60 um, the same
     - 12 in 8 nets
     - 300.5 ps, 202.4 ps
     - 31.9 ps, 27.9 ps
     - 57 (96.9 ps)
   * - 03b
     - 80 um, the same
     - 6 in 5 nets
     - 284.7 ps, 195.0 ps
     - 30.6 ps, 23.9 ps
     - 61 (96.9 ps)
   * - 03c
     - 80 um, BUFx24 as root and among the buffers
     - 8 in 6 nets
     - 344.0 ps, 246.3 ps
     - 57.1 ps, 48.7 ps
     - 56 (151.5 ps)

Longer wires take 50 to 65 ps off the lane's insertion and break the specification's
60 ps clock-pin slew on 57 to 61 tree pins, the worst at a leaf buffer's input
(``clkbuf_leaf_35_clk/A``, 96.9 ps in 03a and 03b); the repeaters that would mend them put
back stages. With BUFx24 the tree builder chose another topology, later and wider. None
of the trials comes near 150 ps, and none was taken.

Outcome
-------

- The insertion over both levels stays open in ``signoff/pending`` at 921.3 ps at SS.
  Its shares: about 570 ps from the corner pin to the lane pins (420 ps planned), about
  300 to 350 ps inside the lane (150 ps planned). The top's registers are balanced to the
  lane registers' arrival, as the plan asks (mean 871.4 ps against the lane registers'
  862.9 ps at SS in the flow's final report), so they follow the lanes' insertion.
- The trials bound what the present structure reaches: the flow's trunk is the best of
  the four tried (about 520 ps at placement, 567 to 603 ps routed), and the tree
  builder's lane tree with fewer repeaters reaches 285 to 300 ps before a slew repair,
  about 850 ps in all. Reaching 595 ps takes a lane tree at its wire bound (a spine or
  mesh driving the gate copies directly) and a trunk within its 420 ps share, which
  neither the project's flow nor these trials reach; a custom lane tree was not
  attempted.
- Figures: top back 22's final database and lane run 19's (one SS timing session each),
  lane trials 03a to 03c (the lane's tree stage with the overrides above) and the four
  trunk trials. The trials change no committed setting.

The trunk's drawn width (probe, after this record's trials)
-----------------------------------------------------------

The trunk's 15 nets (``clk_trunk_*_clk``) are drawn at the rule ``clock_trunk``: 96 nm
wide at 64 nm spacing on M6 and M7, three times the width and twice the spacing of the
layers' minimum. The kit's extraction rules hold one width for each layer (18 nm on the
lower layers, 24 nm above), so OpenRCX reads the trunk's wires at the resistance of a
minimum-width wire, in the flow and in ``signoff`` alike. How much this costs was not
measured before.

The probe (``runs/probes/clock_trunk_width``) copies top back 22's final SPEF with the
trunk nets' resistors multiplied by a factor and their capacitances (grounded and
coupling) by another, then reads the clock insertion over both levels as the top's flow
reports it (``report_top_clock``), on top back 22's final database with lane run 19's
views, at SS and FF, three threads. A wire three times as wide has a third of the
resistance. Its capacitance was not extracted: its area part grows with the width and
its coupling part falls with the doubled spacing, so the probe brackets it between the
extracted value and one and a half times it. The capacitance factors are assumptions,
not extraction; the lane's share rests on the abstract SRAM models and is an estimate.

.. code-block:: text

    resistance  capacitance  lane clock pins (SS)  insertion SS  skew SS  insertion FF
    x1          x1           567.3 to 603.0 ps     915.0 ps      98.2 ps  676.2 ps     (as extracted)
    x1/3        x1           399.1 to 441.1 ps     761.0 ps     112.4 ps  524.0 ps
    x1/3        x1.25        438.4 to 479.5 ps     798.7 ps     110.8 ps  549.7 ps
    x1/3        x1.5         476.9 to 517.3 ps     835.9 ps     109.3 ps  574.9 ps

The extraction's single width makes the trunk read some 80 to 155 ps later at SS than its
drawn wires would be; at its drawn width the trunk would reach the lane pins at about
400 to 520 ps at SS, near its 420 ps share. Even the most favourable bracket leaves
761.0 ps at SS against 595 ps, so the item stays open on the lane's tree (250 to 306 ps
in its view against 150 ps) as much as on the trunk. With the faster trunk alone the
skew over both levels would exceed its 100 ps (109 to 112 ps at SS), since the top's
registers were balanced on the extracted figures. The probe changes no committed setting and no
sign-off figure: ``signoff`` extracts with the same single-width rules.
