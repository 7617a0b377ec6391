Top sign-off 03: back 05 after a threshold-voltage ECO
======================================================

The routed top of back 05 (run 24's placement, the tree balanced to lane route 02's views)
took two scripted rounds that change no signal wire:

- ``make top-eco-vt`` (commit d3cb1d5): on the flow's extraction, every gate on a failing
  setup path takes the next faster threshold voltage, and on each failing hold path the
  gate with the most setup slack (at least 30 ps) takes the next slower one, four rounds
  each. The cells of one size share their layout across threshold voltages, so no cell
  moves and no wire changes; the stage fails if a net loses its wires or a cell moves.
- The final stage adds the edge-rail jumpers of the VSS fix (``runs/top_ir_vss.rst``)
  after fill, on M3 tracks over fill cells only (320 of 336 found a track), then writes
  the database, netlist, extraction and GDS.

.. code-block:: text

    7_eco_vt: setup round 1, 285 cells faster      (rounds 2 and 3: 6 and 0)
    7_eco_vt: hold round 1, 766 cells slower       (rounds 2 to 4: 433, 219, 125)
    7_eco_vt SS: worst setup slack -49.7 ps, TNS -70.0 ps, worst hold slack -29.4 ps
    7_eco_vt FF: worst setup slack 188.4 ps, TNS 0.0 ps, worst hold slack -50.4 ps

The first version of the stage used repair_timing's own swap for setup. It dropped the
wires of the 183 nets that it touched, which sign-off's parasitics check caught (183 of
74,758 nets without parasitics) and which made the flow's own report read +1.0 ps of setup.
The stage now swaps by its own loop and checks every wire. The check was seen to fail:
the same stage with repair_timing's swap put back stops with
``7_eco_vt: 183 nets lost their wires``. The hold round mends few paths:
most failing hold paths are a register's QN straight into the next register's SI or D,
with no gate to slow, and need buffers, which need a route.

Sign-off ran in parts with the lane views and GDS of lane route 02. Part A, on the first
final database, whose netlist differs from the last only in threshold-voltage flavours,
passed lock, size, design, structure, bench, crossings, coverage, equiv, grid and gatesim,
and failed placement on the jumpers over port registers. Part B, on the next database,
found the 183 unrouted nets and was stopped. Part C ran every check that reads the layout
or the final netlist on the final database:

.. code-block:: text

    signoff run signoff/frag_resolver.toml -D top_build=build/flow_top_s03c \
      -D lane_views=build/lane_final_02 -D lane_lef=build/lane_views_place/frag_lane.lef \
      -D lane_gds=build/lane_final_02/frag_lane.gds -j 6 --only lock,rtl,gatesim,equiv,
      structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,lvs,
      corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,goals,
      faults,record

Part C's process grew to 29 GB while lvs, routing and ir ran beside five of the project's
own checks, and the kernel stopped it after slack, electrical, parasitics and the checks
before them had ended. Part D ran the rest alone, with lvs left out (``-j 8``).

.. list-table::
   :header-rows: 1

   * - check
     - top sign-off 02
     - top sign-off 03
   * - slack
     - setup -108.6 ps (47 endpoints), hold -60.8 ps at FF (1,015), removal -4.0 ps
     - setup -49.7 ps (5 endpoints, TNS -0.078 ns), hold -50.4 ps at FF (702), -22.4 ps at
       TT (96), -1.1 ps at SS (2); removal passes
   * - parasitics
     - pass
     - pass (after the ECO's wire loss was mended, see above)
   * - electrical
     - 2,702 slew pins at SS
     - 2,664 slew pins at SS (worst 598.3 ps), one output 0.01 fF over
   * - ir
     - VSS 7.09%, VDD 1.06% (the run of its own after top sign-off 02)
     - VSS 1.05%, VDD 1.06%; fails only on its pending row, which is removed
   * - clocks
     - clock-pin slew 151.4 ps at TT, port registers 77.8 ps from the mean
     - unchanged (same tree)
   * - placement
     - pass
     - pass (a first final database with jumpers over port registers failed the
       blocked-layers test on 47 of them; the jumpers now cross fill only)

The project's own checks on the same database and netlist, with lane route 02's netlist
and extraction for each lane: flat timing func SS setup -49.7 ps and hold -33.3 ps, func
FF hold -50.4 ps, shift SS hold -34.2 ps, shift FF hold -50.4 ps; clock insertion and skew
over both levels 881.3 and 184.6 ps at SS, 729.7 and 154.2 ps at TT, 654.1 and 150.5 ps
at FF; SLVT 1.68% (1,165 of 69,266 cells); channels 10.872 um at most. All but SLVT and
channels fail, as listed in ``signoff/pending``.

Not run: drc (about eight hours on this machine, see ``signoff/pending``), lvs (part C's
process was stopped by the kernel at 29 GB), mutants (the RTL is that of top sign-off 02,
where they passed), the project's scan shift on this netlist (it passed on back 05's,
which differs only in threshold-voltage flavours), and the clock check in shift mode.

Part D ended ``SIGNOFF FAIL``: routing still finds back 05's 24 markers and 5 shorts (16
among the ingress pins at the west edge, six Rect Only at the column 1 trunk's turn), none
at the jumpers; clocks and levels are as above; goals errs only because part D measured
no bench figure (the bench ran in part A); record has no row, since no run passed.
