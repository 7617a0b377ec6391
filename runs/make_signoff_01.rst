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

State
-----

``make signoff`` from a clean checkout has reached the top's global route and not yet
its detailed route. The lane is rebuilt exactly and signs off; the top's build after its
global route, its sign-off and the project's checks are open. The other stages of the
top that run a whole global route (the ECO round) have not been run on this top, and
whether the router needs the same change there is not known.
