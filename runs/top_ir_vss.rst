Top IR: the spine's edge VSS rails
==================================

The top's static IR check of top sign-off 02 read VSS at 7.09% against the top's 2% share,
while VDD dropped 1.06%. We ran the check again on the routed top of back 05
(``build/flow_top_r24x``) with the lanes of lane route 02, ``ir`` alone:

.. code-block:: text

    drop/VDD  1.0567 % (at most 2), 7.4 mV at clk_trunk_column1_1 (414.666, 194.67)
    drop/VSS  7.0853 % (at most 2), 49.6 mV at wire68322 (915.462, 233.82)

Cause
-----

The supply mesh above M6 is not the cause. M7, M8 and M9 carry both nets alike over the
whole die (93 M7, 36 M8 and 100 or 101 M9 straps a net), and an 80 x 40 um window around
the hot spot holds 32 V7 and 32 V8 arrays of each net. The nearest VSS feed point on M9 is
14 um from the spot.

The drop sits on two M1/M2 rails, one at each edge of the spine. Rows are cut 2.16 um
from the lanes, and the lanes' grid has the same 2.16 um halo, so the spine's last rail
(y 233.82 um, under the top row) and its first rail (y 130.14 um, over the bottom row)
lie exactly on the line where pdngen stops the M5 straps. Both are VSS rails, because
the rows begin and end on VSS. pdngen put no via stack on them: the VSS straps end at
the next VSS rail, 0.54 um inside.

.. code-block:: text

    VSS M2 rail y=233.280  M2-M3 vias 15 (x 880 to 960 um)
    VSS M2 rail y=233.820  M2-M3 vias 0
    VSS M5 straps y 130.657 to 233.303, VDD M5 straps y 130.387 to 233.573

Each edge rail is fed only in the west column and by the one full-height strap in each
of the three channels between lanes (x 298.3, 530.5 and 768.1 um). East of the last
channel, 236 um of 18 nm rail feeds the cells of the spine's last row on its own. The
drop along the rail in the first run shows this, while the next VSS rail stays below
1.1 mV:

.. code-block:: text

    y 233.82 (mV, 25 um bins)  x 300: 0.7  650: 19.6  750: 4.2  775: 17.6  850: 47.5  900 to 1000: 49.6
    y 130.14 (mV, 25 um bins)  x 400: 24.7  650: 23.6  875 to 1000: 7.3

VDD's edge rails (y 233.55 and 130.41) lie inside the strap ends, so VDD has its vias.

Fix
---

``flow/top/pdn_patch.tcl`` defines ``add_rail_jumpers``. It finds every followpin rail
point farther than one strap pitch (5.4 um) from a via of its rail, and joins it to the
next rail of the same net, which has one, by a vertical M3 jumper on a track (0.018 um
wide, 0.57 um long) with a VIA23 at either end. The via's M2 lies within the rail. A
track that would come within 0.018 um (side) or 0.036 um (past an end) of another M3
shape, or within 0.018 um of another V2 cut, signal or supply, is skipped, and the next
track out is tried. ``flow/top/3_pdn.tcl`` calls it right after pdngen, and the same
file patches a routed database:

.. code-block:: text

    PATCH_ODB_IN=build/flow_top_r24x/final/frag_resolver.odb \
    PATCH_ODB_OUT=build/ir_fix/final/frag_resolver.odb \
    PATCH_DEF_OUT=build/ir_fix/final/frag_resolver.def \
    openroad -no_splash -no_init -threads 1 -exit flow/top/pdn_patch.tcl
    rail jumpers: 336 wanted, 336 added, 0 without a free track

The fix adds M3 and V2 shapes only (168 jumpers on each edge rail, at most 16.2 um
apart). Nothing changes on M1, M2 or M4 to M9, and the bump points stay where they are:
``3_pdn.tcl`` on the floorplan of run 24 adds the same 336 jumpers and writes a power
table identical to ``signoff/frag_resolver.power.toml``. No fix above M5 can reach these
rails. A second pass over the patched database adds nothing. With the side and end
spacing widened to 0.4 um, 93 of the 336 points find no free track, so the test of
other shapes does reject.

Results
-------

``signoff run signoff/frag_resolver.toml --only ir`` with ``top_build=build/ir_fix``
(the patched copy of ``final/``, netlist of back 05), lane views as before:

.. list-table::
   :header-rows: 1

   * - figure
     - back 05
     - patched copy
   * - VSS drop
     - 7.09% (49.6 mV at wire68322, 915.5, 233.8 um)
     - 1.05% (7.37 mV at clk_trunk_west_branch_1, 414.7, 194.4 um)
   * - VDD drop
     - 1.06% (7.4 mV)
     - 1.06% (7.4 mV)
   * - worst point on the rail at y 233.82
     - 49.6 mV
     - 1.7 mV
   * - worst point on the rail at y 130.14
     - 24.7 mV
     - 1.9 mV

Both rails now meet the top's 2% share, and VSS's worst point is in the middle of the
spine, beside VDD's. The check still reports a failure, on the pending row that it
replaces (``nothing fails under the pending row frag_resolver:ir``), so that row can go.

The router's checker (``--only routing`` on the same copy, 35 minutes) finds the 24
markers and 5 shorts of top sign-off 02 and nothing else, none of them near the edge
rails:

.. code-block:: text

    OPEN  routing      4 of 15 items passed, 2087 s
    rules: EolKeepOut M2 3, M4 3, SpacingEndOfLine M2 1, M4 1, Metal_Spacing M3 4, M4 1,
      Rect_Only M6 6, Short M2 3, M3 1, M6 1 (west edge x 4 to 7 um, trunk at x 434 um,
      M3 to VSS at 671.0, 172.8 um)
    shorts: 5, all at the west edge and on the M6 trunk, as before

Not run
-------

The patched copy has no new GDS, so drc and lvs did not see the jumpers. Our own test
of the jumpers against every signal shape of the routed database (M3 and V2) found no
overlap, the closest M3 at 0.018 um beside a jumper and the closest V2 cut 0.027 um away.
The IR run used the same power as top sign-off 02, whose workload still fails on the
final netlist (the power check's pending row).
