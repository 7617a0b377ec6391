Lane run 15: clock slew, leaf balance and the ingress fan-out
============================================================

Lane sign-off 02 failed on clock-pin slew (129.7 ps at TT against 60 ps) and on one
routing hot spot below the ingress pins. This run placed the lane again from the same
floorplan and RTL, with a new tree and a lower cell density under those pins.

Clock-pin slew
--------------

Each RTL clock gate was copied until a copy drove at most 24 registers along its scan
run. The runs were long where the chain jumped, and at TT 1,950 of the 12,398 gated
register clock pins were over 60 ps (median 45.9 ps, so most of the rest would fail at
SS). A run now also ends where the next register would stretch it beyond 20 um (half
perimeter), and at 16 registers, and the copies are ICGx5 (52 ps at 23 fF at SS against
62 ps for ICGx4).

With those leaves the worst pins moved up the tree. The tree builder hangs its leaf
buffers on the lowest H-tree level with unbuffered wires of up to 100 um, and reading the
whole tree (buffer inputs and gate clock pins too) at SS showed:

.. code-block:: text

    clkbuf_leaf_37_clk    BUFx16f  at   6.7  121.2 in-slew  267.5  input net clknet_4_5_0_clk (19 pins)
    clkbuf_4_5_0_clk      BUFx16f  at  75.7   89.6 in-slew   25.0  input net clknet_2_1_0_clk (5 pins)
    5_cts_tree: clock slew 270.6 ps at clkbuf_leaf_37_clk/A, 120 of 16540 pins over 60 ps

Neither ``configure_cts_characterization -max_slew`` nor ``-distance_between_buffers``,
``-num_static_layers`` or ``-sink_clustering_levels`` changed the tree (the same 184 and
157 buffers each time). ``repair_clock_nets -max_wire_length 40`` after the tree brought
every pin within 54 ps at SS, but the buffered branches arrived late and skew at SS rose
from 105 ps to 150 ps. The SRAM clock pins also left their leaf nets: each macro now has
a buffer of its own at its pin, driven from the net above the nearest leaf buffer (the
trie macro, 40 um from its leaf, had given that leaf 100 ps).

Leaf balance
------------

Register groups (the registers of one gate copy or one leaf buffer) then reached their
leaves between 220 and 370 ps at SS. Every leaf driver whose group arrives ahead of the
90th percentile of all register arrivals gets a BUFx2 ahead of its clock input for each
15 ps that it lies ahead, in two rounds. On the tree of lane run 11's placement:

.. list-table::
   :header-rows: 1

   * - tree, at SS before timing repair
     - insertion
     - skew
     - worst tree slew
   * - copies of 16 within 20 um
     - 310.8 ps
     - 108.2 ps
     - 270.6 ps
   * - and clock wires over 40 um buffered
     - 369.9 ps
     - 149.9 ps
     - 54.2 ps
   * - and leaves balanced (4,474 buffers)
     - 369.9 ps
     - 45.1 ps
     - 47.2 ps

Ingress fan-out
---------------

The 380 ingress pins are not spread over the west half of the north edge, as the route
record thought: the pin placer packed them into x 77 to 95 um, up to 24 pins per um on M3
and M5. Their nets fan out west and south to the input registers (and to the hold buffers
that the tree stage puts on every ``in_*`` input), through cells at 60 to 70%. Reading the
routed DEF of lane route 02 by 2.5 um bins there, M3 was 70 to 79% used, M4 70 to 84%,
M5 80 to 92% and M6 up to 89%, where the router needs room for its end-of-line rules.

The pins cannot move, since the top is routed against them. Global placement now sees a
partial blockage of 45% over the region 14 um below the pins, reaching 14 um west of
them (x 63.3 to 98.0 um, y 111.8 to 125.8 um). It is removed before legalization, since
the detailed placer counts its sites as outside the rows (a first try at 40% stopped on
DPL-0033 for the taps inside it). Cells there fell from 57 to 69% to 29 to 38%.

Global routing keeps 15% of M4 free over the same region, so that nets passing by go
around it. The vertical layers keep their capacity, since the pins' own nets drop on
them: with 30% of M3 to M6 held back, the region overflowed by 571 after three rounds,
and with 15% of M3 to M5 by 247 after thirty. On M6 the region adjustment also wrapped
edges of zero capacity to 65,531 (GRT-0113).

The routers had also used the margin below the lowest supply rail to pass under the
macros, which moved the obstructions of the routed abstract from 1.057 um down to the die
edge. That margin is now blocked on every routing layer from global routing until the
final database is written.

Results
-------

The run went from the placement (``make lane-place``) to the final views of the routed
lane on eight threads, with the settings committed in ``flow/frag_lane.mk`` and
``flow/frag_lane_back.mk``.

.. code-block:: text

    4_place: worst setup slack -1.7 ps, TNS -12.7 ps, worst hold slack -9.1 ps
    55 clock gates, 1188 copies added
    leaf balance round 1: target 322.5 ps, 14939 registers from 222.6 to 381.7 ps, 3339 delay buffers
    leaf balance round 2: target 331.7 ps, 14939 registers from 289.4 to 381.7 ps, 995 delay buffers
    [INFO RSZ-0032] Inserted 6451 hold buffers.
    5_cts SS: clock insertion 381.1 ps, skew 60.5 ps over 14939 clock pins
    6_groute: worst setup slack -12.0 ps, TNS -369.3 ps, worst hold slack 4.4 ps
    [INFO DRT-0199]   Number of violations = 66.
    8_final SS: worst setup slack -32.2 ps, TNS -1728.2 ps, worst hold slack 23.2 ps
    8_final FF: worst setup slack 196.8 ps, TNS 0.0 ps, worst hold slack -1.1 ps
    8_final: clock slew 54.9 ps at clkbuf_leaf_22_clk/A, 0 of 20903 pins over 60 ps (worst corner)

The router's passes fell to 22,461, 4,394, 3,996, 535, 303, 190, 181, 171 and 66 (lane
route 02: 23,750 after the first pass and 1,473 after the tenth), in 42 minutes. The 66
left are all in about 4 x 3 um at x 76 to 80 um, y 120 to 123 um, just below the west end
of the ingress pins.

.. list-table::
   :header-rows: 1

   * - figure
     - lane route 02 and sign-off 02
     - lane run 15
   * - worst clock-tree slew at SS (flow)
     - not measured (142 ps at a leaf buffer's input on placement parasitics; sign-off
       02 read 129.7 ps at TT at register pins)
     - 54.9 ps
   * - register clock arrival at SS
     - 209.8 to 300.9 ps (skew 91.2 ps)
     - 315.0 to 376.0 ps (skew 61.0 ps)
   * - register clock arrival at FF
     - 137.7 to 213.8 ps (skew 76.1 ps)
     - 198.5 to 239.6 ps (skew 41.1 ps)
   * - global route overflow
     - 0
     - 0
   * - router violations after the last pass
     - 1,473
     - 66
   * - setup at SS, extracted (flow)
     - -24.0 ps, TNS -852.8 ps
     - -32.2 ps, TNS -1,728.2 ps
   * - hold at FF, extracted (flow)
     - -2.1 ps
     - -1.1 ps
   * - cells, SLVT share
     - 55,088, 3.4%
     - 61,249, 11.3%
   * - design area (macros included)
     - 19,641 um2
     - 20,339 um2

The leaf balance costs 4,334 buffers (about 380 um2) and most of the SLVT share, and it
raises the lane's insertion from about 300 ps to 376 ps at SS, against the
specification's share of 150 ps. Skew is 61 ps at SS and 41 ps at FF against its 40 ps.

ECO
---

``make lane-eco`` extracts the routed lane in a session of its own (extraction drops the
router's patches from the database in memory), reads that SPEF at both corners, buffers
every port that meets logic, repairs slew, setup and hold with the routed cells locked,
legalizes the new and resized cells, removes the wires of their nets and routes those
globally, then runs the router in a third session. Its own extraction gave exactly the
figures of ``8_final``.

.. code-block:: text

    9_eco_routed SS: worst setup slack -32.2 ps, TNS -1728.2 ps, worst hold slack 23.2 ps
    9_eco_routed FF: worst setup slack 196.8 ps, TNS 0.0 ps, worst hold slack -1.1 ps
    9_eco: 7 ports buffered
    9_eco_repaired SS: worst setup slack 3.4 ps, TNS 0.0 ps, worst hold slack 23.2 ps
    9_eco_repaired FF: worst setup slack 196.8 ps, TNS 0.0 ps, worst hold slack 5.0 ps
    9_eco: 60 cells new, resized or moved, 55 swapped in place, 121 nets routed again

On lane route 02's database the same repair buffered 81 ports (sign-off 02 counted 81)
and took -24.0 and -2.1 ps to +3.1 and +5.0 ps. On this run fewer ports needed a buffer,
since the tree stage's hold repair had already put one on most inputs.

The ECO's route did not finish. Its first pass reroutes the whole lane, and it stopped on

.. code-block:: text

    [ERROR DRT-1231] Pin u_input.port_data\[17\]$_DFF_P_/SE does not have access point

a register that the ECO had not touched and whose neighbours had not changed. Routing the
nets of every cell within 2 um of it again let the first two passes through (4,926 and
1,786 violations), and the third stopped on the same error at
``u_input.fifo_entry[89]``. Cells that only change threshold voltage in place now keep
their wires (290 nets routed again became 121), but that did not avoid it. The final views
therefore come from ``7_route`` (``LANE_ROUTED_SOURCE``), and the setup, hold and port
failures stand as the router left them.

Abstract
--------

The new ``final/frag_lane.lef`` was compared with ``views/frag_lane.lef``, against which
the top is routed: the SIZE and ORIGIN lines, all 1,141 PIN sections (signal and supply,
layer and rectangle) and the OBS section. Outline, pins and the obstructions on M1 to M6
(0, 1.057 to 225, 126.9 um) are identical. The RVTN and RVTP implant obstructions are
gone, because no RVT cell is left (the RTL's ICGx1 are now SLVT copies, and the ECO's
RVT port buffers did not land).

What was not run
----------------

- The ECO's route did not finish (DRT-1231 twice), so no ECO landed, and the routed lane
  was not repaired for setup, hold, data slew or port buffers.
- The detailed router held about 20 GB (22.6 GB peak), and the ECO's router 22 GB, over
  the 16 GB that a lane run may take. A trial of the ECO's router on three threads still
  held 14 GB early in its first pass, so fewer threads would not have kept it under.
- The clock tree was not built to the specification's share of 150 ps of insertion.
- No second iteration of placement was run on the 66 violations left below the pins.

