make signoff 01: both levels from a clean checkout
==================================================

``make signoff`` (``flow/signoff.sh``) builds the lane from its RTL to GDS and its final
views, runs the lane's whole ``signoff run``, builds the top on those views to GDS, runs
the top's whole ``signoff run``, and then the project's own checks. This is its first
run from a clean checkout: a fresh clone of commit c78fb82 with an empty ``build/``,
started with ``taskset -c 0-11 make signoff`` under ``nohup``. Timing inside the lanes
and all power rest on the abstract SRAM models and are estimates.

The lane: built again exactly
-----------------------------

The lane's whole build (synthesis to GDS and the final views) took 5,565 s. Its final
netlist, DEF, LEF and Liberty views are byte for byte those of lane run 19, its SPEF
differs only in the ``*DATE`` line, and its GDS only in the date fields of its library
and structure headers (858 bytes, every one of them inside the 143 BGNLIB and BGNSTR
records' dates). The flow's figures repeat lane run 19's:

.. code-block:: text

    5_cts SS: clock insertion 348.0 ps, skew 37.7 ps over 14939 clock pins
    8_final SS: worst setup slack 15.2 ps, TNS 0.0 ps, worst hold slack 20.3 ps
    8_final FF: worst setup slack 191.9 ps, TNS 0.0 ps, worst hold slack 5.0 ps
    8_final: 57364 cells, SLVT 12.4%

The lane's whole ``signoff run`` (eight jobs, 692 s) gave SIGNOFF PASS with the figures
of lane sign-off 10:

.. code-block:: text

    figures: ... synth_cells=48189 ... power_mw=64.869 period_ns=0.889 setup_slack_ns=0.0152 hold_slack_ns=0.005001 ...
    SIGNOFF PASS frag_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The top: a crash in the global router
-------------------------------------

The top's synthesis, floorplan, power grid and placement took 892 s (66% of the core
area in cells and macros at placement), its tree stage 220 s:

.. code-block:: text

    cts: lane clock pins at 521.1 524.5 519.3 517.9 525.7 521.6 524.1 517.9 ps, lane view adds 249.57211 to 305.97702 ps, top target 799.3 ps
    5_cts SS: worst setup slack -56.9 ps, TNS -458.1 ps, worst hold slack 18.6 ps
    5_cts FF: worst setup slack 169.2 ps, TNS 0.0 ps, worst hold slack -0.9 ps
    5_cts SS: clock insertion 829.9 ps, skew 66.6 ps over both levels

The global route stage then stopped on an error of the router itself:

.. code-block:: text

    [INFO GRT-0102] Start extra iteration 29/30
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk_column0_1_clk
    [INFO GRT-0102] Start extra iteration 1/30
    [INFO GRT-0102] Start extra iteration 2/30
    [INFO GRT-0102] Start extra iteration 3/30
    [ERROR GRT-0183] Net _12715_: heap underflow during 3D maze routing.

The sign-off step that follows asked for the same stage again and stopped on the same
error after 978 s; the run was then ended by hand as its project checks started, since
they read the top's sign-off outputs, which did not exist.

What the router met. On the tree stage's database, the first pass of the same global
route (no congestion iteration) left 5,278 of overflow. 1,368 of its overflowing gcells
have no horizontal capacity at all, and every one of them carries one net: ``net835``,
from the port buffer of ``test_mode`` to that pin on all eight lanes. The placer had put
the buffer beside its port above the spine, at (1.458, 237.06) um, just over the top
lane row's edge at 235.98 um; the lanes' pins sit on that edge, and the net's run along
it lies in the gcell row that the lanes' obstructions cover. Trials on the same
database:

- The buffer moved to (1.458, 230.04) um in the spine, legalized, and the stage's global
  route with its 30 iterations: the first round again ended at iteration 29 and took the
  same trunk net's non-default rule off, and the second round converged to no overflow
  (27 minutes).
- The same route with the buffer moved and no iteration still runs ``net835`` through
  1,229 gcells without a horizontal track, so the move changes the router's course
  rather than the first pass; the crash is the router's own and is not explained here.
- The router's other engine (``-use_cugr``) ended in 76 s with 20,328 of wire overflow.
- A grid origin offset by half a gcell (``-grid_origin {0 285}``) changed no figure of
  the first pass.

Commit 0c9f981 puts the move into the global route stage (``TOP_TEST_MODE_DRIVER_Y``,
230 um): when the placer leaves the ``test_mode`` buffer above or below the spine, it
moves to that height and is legalized before the route.

The second attempt: the crash again, after the repair
-----------------------------------------------------

The same clone, updated to commit 0c9f981, ran ``make signoff`` again. Stages whose
inputs had not changed kept their results (the lane's build took 1 s; its sign-off ran
again, SIGNOFF PASS in 684 s), and the top started again from its global route. The
first global route now matched the trial, no overflow after its second round:

.. code-block:: text

    6_groute: test_mode driver input835 moved from (1.458, 237.06) to (1.458, 230.04) um
    Total         24383649       5050388           20.71%             0 /  0 /  0
    6_groute_first SS: worst setup slack -88.5 ps, TNS -1593.9 ps, worst hold slack 14.4 ps
    6_groute_first FF: worst setup slack 156.6 ps, TNS 0.0 ps, worst hold slack -21.8 ps
    6_groute_first SS: clock insertion 749.7 ps, skew 85.4 ps over both levels

The repair on its parasitics then inserted 1,157 buffers in 744 nets, worked 53 setup
and 236 hold endpoints, and the stage's second global route (after the repair, line 96
of ``flow/top/6_groute.tcl``) stopped on the same error, GRT-0183, 3,662 s into the top's
build. The sign-off step asked for the stage again, which overwrote the stage's log
before the second crash's lines could be kept, and the run was ended by hand.
``flow/signoff.sh`` no longer signs off a level whose build failed (commit 648d6f1).

Global routes at the default rule
---------------------------------

The crash of the first attempt came in a second round of the router's congestion
iterations, which the router starts after taking the non-default rule off a net whose
overflow its first round could not clear: here a trunk net (three times the width,
twice the spacing on M6 and M7), at the 29th iteration, in both attempts' first route.
A trial of the whole global route stage at commit 0c9f981 on the clean build's tree
stage, with the non-default rules of all 15 nets that carry one (the trunk's) taken off
before each of its two global routes and put back after each, ran to its end in about
35 minutes:

.. code-block:: text

    Total         24383649       5105077           20.94%             0 /  0 /  0     (first route, 10 iterations, 6 min 7 s)
    6_groute_repaired SS: worst setup slack 0.1 ps, TNS 0.0 ps, worst hold slack 11.3 ps
    6_groute_repaired FF: worst setup slack 181.5 ps, TNS 0.0 ps, worst hold slack 5.0 ps
    Total         24383648       5101198           20.92%             0 /  0 /  0     (second route, 11 iterations, 3 min 23 s)
    6_groute SS: worst setup slack -82.0 ps, TNS -774.1 ps, worst hold slack 19.4 ps
    6_groute FF: worst setup slack 168.8 ps, TNS 0.0 ps, worst hold slack -10.8 ps
    6_groute SS: clock insertion 790.0 ps, skew 107.5 ps over both levels

Neither route needed a second round. The flow's stage does the same from commit
8414fab on (``global_route_without_ndr`` in ``flow/top/6_groute.tcl``); the detailed
route then draws the trunk at its rule within the guides. The trial's figures are the
stage's own on the global routes' estimates; the later stages of the top (ECO, patch
rounds, launch registers and the threshold-voltage round) repair from there.

The third attempt: detailed route and the ECO round
---------------------------------------------------

The same clone, updated to commit a2e86c1, ran ``make signoff`` again (``taskset -c 0-7``).
The lane's build took 1 s and its sign-off gave SIGNOFF PASS again (1,053 s). The top
went on from its global route stage, which had run to its end in the second attempt's
trial configuration (8414fab). The detailed route (eight threads) reached no marker after
20 passes in 4,067 s:

.. code-block:: text

    pass     0      1      2      3     4     5    6    7    8    9    10  ...  19
    markers  47812  12698  10198  1884  1022  710  504  420  266  121  67  ...  0

The trunk nets are drawn at their rule (three times the width on M6 and M7) from guides
that the global route planned at the default rule, as in top back 22's final layout.

The ECO round's two whole global routes (after every wire is cleared, and after its
repair on the global routes) plan every net at the default rule too from commit 483035c
on, for the reason given above; the session's log reads ``7_eco: 15 nets routed globally
at the default rule`` before each, and neither route needed a second round. The round
read the routed top, split 72 clock leaves, buffered 1,172 lane inputs (the worst, a
scan input of lane 3, at 5,083.7 ps of slew on its routed wire), added 2,040 slew buffers
on routed wires and 691 hold buffers, and then repaired once more on its global routes
(1,076 buffers in 647 nets, 254 hold buffers), 1,769 s in all:

.. code-block:: text

    7_eco_routed SS: worst setup slack -90.4 ps, TNS -6491.5 ps, worst hold slack -0.2 ps
    7_eco_routed FF: worst setup slack 151.3 ps, TNS 0.0 ps, worst hold slack -9.0 ps
    7_eco_routed SS: clock insertion 879.9 ps, skew 97.8 ps over both levels
    7_eco_groute SS: worst setup slack -114.2 ps, TNS -17752.7 ps, worst hold slack -17.2 ps
    7_eco_groute FF: worst setup slack 162.1 ps, TNS 0.0 ps, worst hold slack -38.2 ps
    7_eco_groute SS: clock insertion 982.7 ps, skew 208.9 ps over both levels
    7_eco_groute SS: 1415 port registers, +68.4 ps from the mean of 859.8 ps at m_axis_tuser\[5\]_reg, 1086 outside 44.45 ps

Against top back 08's round (``7_eco_groute`` at -61.0 ps, 132.0 ps of skew) this one
leaves the global-route estimate further off. The whole top's detailed route from the
round's guides took 5,010 s and stopped at its 20-pass limit with 2 markers left
(52,678 after the first pass), which the patch rounds' routes take up again. Extracted,
the routed round reads:

.. code-block:: text

    7_patch1_routed SS: worst setup slack -171.5 ps, TNS -42096.9 ps, worst hold slack -16.9 ps
    7_patch1_routed FF: worst setup slack 152.1 ps, TNS 0.0 ps, worst hold slack -39.3 ps
    7_patch1_routed SS: 1415 port registers, -55.8 ps from the mean of 923.4 ps at beat_data\[364\]_reg, 737 outside 44.45 ps

A timing session on the same database and parasitics at SS counts 865 failing endpoints:
318 on the lanes' ``trie_data`` pins (worst -170.3 ps), 50 on ``cfg_timeout`` (-171.5 ps)
and 25 on ``trie_addr`` (-145.9 ps), the configuration broadcast that the patch rounds,
the stronger launch registers and the threshold-voltage round took from -157.8 ps to
+11.5 ps on top back 22's line, and 280 on the ingress slice's ``beat_data`` registers
(-38.4 ps), 65 on ``beat_user`` and 52 on ``lane_beat``, whose clock leaves the patch
rounds slow down for the port registers' window.

The first patch round repaired on that extraction (15 clock leaves split, 26 leaves
made slower for early port registers; setup +12.9 ps and hold +5.1 ps on its estimates)
and routed its 4,228 touched nets. Two route attempts stopped on a pin without an access
point (DRT-1231: ``u_egress_merge.entry\[495\]_reg/SE``, then
``u_apb_regs.trie_data\[26\]_reg/D``), whose nets were cleared for the next attempt as
the stage provides; the third reached no marker after 10 passes (42,590 after the first).
The round took 4,977 s, about twice a patch round on top back 22's line. Extracted:

.. code-block:: text

    7_patch2_routed SS: worst setup slack -171.3 ps, TNS -12971.6 ps, worst hold slack -22.8 ps
    7_patch2_routed FF: worst setup slack 149.5 ps, TNS 0.0 ps, worst hold slack -102.6 ps
    7_patch2_routed: 90 lane inputs over 120 ps, worst 254.9 ps at g_lane\[1\].u_lane/trie_data[37]
    7_patch2_routed SS: 1415 port registers, +46.7 ps from the mean of 927.0 ps at m_axis_tdata\[21\]_reg, 7 outside 44.45 ps

The round took the setup misses' total from -42.1 to -13.0 ns and the port registers
outside their window from 737 to 7, but not the worst configuration path (-171.3 ps),
and hold at FF fell to -102.6 ps. The worst path (a timing session at SS on the first
round's database and extraction) runs from ``trie_data[103]_reg`` in the spine to
``trie_data[103]`` of lanes 4 and 0: a placement buffer (``place55975``, BUFx6f) drives
53.3 fF, and its routed wire reaches the next buffer at 601.0 ps of slew after 200.4 ps,
where the round's estimate had left no load over 320 ps. The second round puts a buffer
halfway along each of 149 such nets.

The fourth attempt: the other rounds, GDS and the top's sign-off
----------------------------------------------------------------

The same clone, updated to commit 35f2839 (documents only since 483035c), ran ``make
signoff`` again (``taskset -c 0-7``). The lane's build took 1 s and its sign-off gave
SIGNOFF PASS again (1,250 s). The top went on from its second patch round's route:

.. code-block:: text

    stage            run time   routed before the round (SS setup, TNS; FF hold)
    7_patch2_route   2,491 s
    7_patch3         279 s      -122.7 ps, -10.1 ns; -41.2 ps   (after the second round)
    7_patch3_route   2,574 s
    7_patch4         282 s      -125.3 ps, -28.3 ns; -8.5 ps    (after the third round)
    7_patch4_route   1,565 s
    7_patch5         249 s      -124.0 ps, -25.5 ns; +0.6 ps    (after the fourth round)
    7_patch5_route   1,210 s
    7_launch         88 s       -123.3 ps, -25.2 ns             (after the fifth round; SS only)
    7_launch_route   1,312 s
    7_eco_vt         410 s      -123.3 ps, -24.7 ns; +5.0 ps    (after the launch registers)
    8_final, 8_gds   290 s

Every route reached no marker. The top's build took 11,075 s in this attempt. The final
stage reads:

.. code-block:: text

    8_final SS: worst setup slack -69.0 ps, TNS -2965.9 ps, worst hold slack 8.4 ps
    8_final FF: worst setup slack 118.2 ps, TNS 0.0 ps, worst hold slack -4.1 ps
    8_final SS: clock insertion 1136.0 ps, skew 221.2 ps over both levels
    8_final SS: 1415 port registers, +48.5 ps from the mean of 997.0 ps at m_axis_tdata\[172\]_reg, 14 outside 44.45 ps
    8_final: 77353 cells, SLVT 7.6%

Against top back 22's final stage (+11.5 ps, hold +5.0 ps at FF, 915.0 ps of insertion,
98.2 ps of skew) the clean build ends worse on every clock and timing figure.
(The threshold-voltage round's own report read -89.1 ps at SS after its rounds; the final
stage's new session reads -69.0 ps.)

The top's whole ``signoff run`` on this build (4,278 s, three jobs on cores 0 to 7) gives
SIGNOFF FAIL. 25 checks pass, among them DRC (4,264 s), LVS, routing (no marker, short or
open), IR, power (571.24 mW, an estimate on the abstract SRAM models), coverage, gatesim,
equivalence and the mutants; four fail:

.. code-block:: text

    FAIL  slack        37 of 42 items passed
        fail setup/func/SS: -0.069453 ns (at least 0), s_axis_tkeep[21] to u_ingress_slice.keep[21]_reg/D; 202 of 37672 endpoints miss, by 3.063 ns in all
        fail hold/func/FF: -0.004054 ns (at least 0), u_egress_merge.entry[330]_reg/QN to u_egress_merge.entry[535]_reg/SI; 5 of 37591 endpoints miss, by 0.009005 ns in all
        (hold/func/TT -0.2 ps, and hold in shift at TT and FF as in func)
    FAIL  clocks       13 of 16 items passed
        fail port_skew/func/SS/clk: 0.062095 ns (at most 0.04445), u_egress_merge.read_slot[4]_reg/CLK at 0.8714, mean 0.9335; 5 of 1348 port registers over
    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 41 pins over; worst clkbuf_leaf_1_u_egress_merge.g_entry[7].gated_clk_split/A 0.478 ns (at most 0.32)
    FAIL  record       16 of 17 items passed
        fail setup_slack_ns: -0.069453, recorded as 0.011483 (within 0.0178)

Each failing item stands in ``signoff/pending`` with these figures. The record item fails
because ``runs/signoff.csv`` holds top sign-off 13's figures (top back 22), which this
build does not reproduce. The lane's sign-off in the same run gave SIGNOFF PASS. The
project's checks (``make -k -j 3 checks-all``, 1,353 s) then read both levels' sign-off
netlists and parasitics:

.. code-block:: text

    FLAT func SS setup_wns -68.1 ps, setup_tns -2795.4 ps, hold_wns 8.4 ps, hold_tns 0.0 ps
    FLAT func FF setup_wns 109.7 ps, setup_tns 0.0 ps, hold_wns -4.1 ps, hold_tns -9.0 ps
    FLAT shift SS setup_wns 301.6 ps, setup_tns 0.0 ps, hold_wns 8.4 ps, hold_tns 0.0 ps
    FLAT shift FF setup_wns 563.0 ps, setup_tns 0.0 ps, hold_wns -4.1 ps, hold_tns -9.0 ps
    FAIL clock func SS: insertion 1126.2 ps, skew 216.8 ps   (TT 959.4 and 198.9 ps, FF 873.9 and 194.7 ps; shift the same)
    SLVT frag_lane: 7086 of 57368 standard cells, 12.35% (limit 28%)          PASS
    SLVT frag_resolver: 5884 of 77382 standard cells, 7.60% (limit 28%)       PASS
    PASS channels: widest gap in a row 10.872 um
    UTILIZATION lane 53.87% (target 53% +/- 1)                                PASS
    SCAN frag_lane: 8 chains, lengths 1866 to 1867, 14929 of 14929 scan flops  PASS
    PASS four-state reset check of the frag_lane netlist, and of the frag_resolver netlist
    FAIL compile of the frag_resolver scan bench

The top's scan bench did not compile: both levels' sign-off netlists are named
``final.v``, and the check wrote its mapped copies under their base names, so the lane's
overwrote the top's and the compiler read the lane twice. This is a fault of the check,
not of the design; commit 161e958 numbers the copies, and with it the same netlists
compile (the simulation, about 90 minutes, had not finished when this record was
written). ``make signoff`` ended "not signed off". The failing checks stand in
``signoff/pending`` (``flat_timing``, ``clock_tree``, ``scan_shift_top``).

Where the clean build's line parts from top back 22's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two causes were read from the saved stages (timing sessions at SS and FF on the
stages' databases and extractions, with the top's SDC, three and four threads):

- **Surplus hold buffers on the data inputs.** After the third patch round 735
  endpoints missed setup at SS, 447 of them the ingress slice's ``beat_data``
  registers (worst -108.8 ps), 108 ``beat_user`` and 54 ``keep`` (worst -123.6 ps),
  against 55 configuration inputs of the lanes. The worst, ``s_axis_tkeep[21]`` into
  ``u_ingress_slice.keep[21]_reg``, read -125.3 ps of setup at SS with +103.7 ps of hold
  at FF: six buffers named ``hold*`` (three HB4xp67 delay cells) take 422 ps at SS from
  the pin to the register, where the path needs about 71 ps at FF. The second and third
  rounds' hold repairs added 480 and 912 hold buffers (801 of them within 40 um of the
  west edge) on placement estimates; on the third round's estimate the two new delay
  cells of this path drove 0.5 fF each (77 ps at SS), routed 5.7 fF (123 ps). No round
  takes a hold buffer off again, and the fourth and fifth rounds do not repair setup,
  so the TNS at SS went from -10.1 ns to -28.3 ns.
- **The trunk's routed delay grows in the ECO round.** The ECO round clears every wire
  and routes the whole top again. Its trunk reaches lane 3's column buffer
  (``clk_trunk_column3_1``) at 618.8 ps at SS against 503.3 ps on the first detailed
  route: the trunk nets' extracted capacitance and resistance grew (``clk_trunk_east_1_clk``
  19.1 to 29.3 fF, ``clk_trunk_east_branch_2_clk`` 4,390 to 5,743 ohm). The patch
  rounds route the trunk nets again in each round and put delay buffers ahead of the
  lane taps for the configuration paths (9 in all), and the threshold-voltage round
  slowed 1,518 clock buffers for its skew floor: the lane pins went from 532.6 to 546.4
  ps (first detailed route) to 665.2 to 755.2 ps at SS (final), the insertion over both
  levels from 879.9 to 1,136.0 ps, and the skew from 97.8 to 221.2 ps.

A trial of the launch stage with surplus hold buffers taken off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 518a473 adds a step to the launch stage (``flow/top/7_launch.tcl``): on every
path from a data input with less than 20 ps of setup slack at SS, the hold buffer with
the largest delay whose removal leaves the paths through it 20 ps of hold slack at both
corners is removed, one for each input in a pass, at most four passes; the buffer's
loads move to its input net and the joined nets are routed again with the launch
registers' nets. The resizer's own ``remove_buffers`` refused these buffers after the
stage's timing searches (RSZ-0097), so the stage edits the netlist itself and fails if a
picked buffer stays.

A second clone at 518a473 took a copy of the clean build's saved stages and ran ``make
top-final`` from the launch stage (the only stage whose inputs changed), on cores 8 to
14 with the same thread count:

.. code-block:: text

    7_launch: pass 1, 696 input paths under 20 ps at SS, 668 hold buffers removed
    7_launch: pass 2, 41 input paths under 20 ps at SS, 8 hold buffers removed
    7_launch: pass 3, 31 input paths under 20 ps at SS, 0 hold buffers removed
    7_launch_estimated SS: worst setup slack -77.6 ps, TNS -917.3 ps, worst hold slack 21.8 ps
    7_launch_estimated FF: worst setup slack 121.7 ps, TNS 0.0 ps, worst hold slack 2.2 ps

The route of the 864 touched nets and the threshold-voltage round followed; the final
stage of this second clone reads:

.. code-block:: text

    8_final SS: worst setup slack -60.1 ps, TNS -107.9 ps, worst hold slack 8.4 ps
    8_final FF: worst setup slack 118.5 ps, TNS 0.0 ps, worst hold slack -4.1 ps
    8_final SS: clock insertion 1135.9 ps, skew 221.2 ps over both levels
    8_final SS: 1415 port registers, +48.8 ps from the mean of 996.6 ps at m_axis_tdata\[172\]_reg, 17 outside 44.45 ps
    8_final: 76677 cells, SLVT 5.1%

The TNS at SS falls from -2,965.9 ps to -107.9 ps. A timing session at SS on this final
database and extraction counts three failing endpoints: the egress port gate's enable
(``m_axis_tready`` into ``u_egress_merge.u_port_gate.u_icg``, -60.9 ps, whose clock pin
comes 282 ps before the port register that the input's budget counts from),
``u_egress_merge.read_slot`` (-46.2 ps) and ``beat_lane`` (-3.1 ps). Hold at FF
(-4.1 ps), the clock insertion and skew and the port registers are as on the first
clone's line, since the trim changes no clock. This second clone's top was not signed
off and the project's checks were not run on it; ``make signoff`` at 518a473 redoes the
top from its launch stage.

The threshold-voltage round's own corner report read -1,056.3 ps at SS and -768.6 ps at
FF after its hold round on this line, where the final stage's new session reads -60.1 ps
and +118.5 ps: the bogus corner report of top backs 19 and 20 again, still unexplained.

State
-----

``make signoff`` from a clean checkout has run to both levels' GDS and both levels'
``signoff run`` (the fourth attempt, at 35f2839): the lane gives SIGNOFF PASS, the top
SIGNOFF FAIL on setup at SS (-69.5 ps), hold at TT and FF (-4.1 ps), the port registers'
window (62.1 ps against 44.45 ps), pin slew (40 to 43 pins over 320 ps) and the record;
the project's checks fail flat timing (-68.1 ps at SS, -4.1 ps at FF) and the clock over
both levels (1,126.2 ps and 216.8 ps at SS), and the top's scan shift did not compile
(a fault of the check, fixed in 161e958). The clean build's clock is far
from top back 22's (insertion 1,136.0 ps and skew 221.2 ps at SS in the final stage, from
the trunk's reroute in the ECO round, the patch rounds' lane-tap delays and the skew
floor's slower clock buffers). Commit 518a473's removal of surplus hold buffers takes the
final stage's TNS at SS from -2,965.9 to -107.9 ps on a second clone (worst -60.1 ps),
which has not been signed off. The next steps: keep the trunk's first routed wires
through the ECO round and the patch rounds, and ``make signoff`` again at 518a473 or
later.
