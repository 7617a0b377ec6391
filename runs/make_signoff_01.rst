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

State
-----

``make signoff`` from a clean checkout has reached the top's second patch round (of five).
The lane is rebuilt exactly and signs off. The top's build from the second patch round
on (the other patch rounds, the launch registers, the threshold-voltage round, the final
stage and its GDS), its sign-off and the project's checks are open. At a patch round's
run time on this top (83 minutes for the first) the top's build alone needs about seven
more hours, so the run resumes from the stages that it saved. Whether the remaining
rounds bring setup and hold at SS and FF to sign-off, as they did on top back 22's line,
is not known; the first round's extraction reads -171.3 ps of setup at SS and -102.6 ps
of hold at FF.
