Top runs 23 and 24: scan by clock group, a spread spine and a taller spine
==========================================================================

Back 04 left the top's global route with an overflow of 29,082 and 18,362 hold buffers
after the tree. Runs 23 and 24 take the current RTL (commit 982df42, placed in run 22)
through placement, the tree and a first global route (no router iterations) with three
changes. Both build on the lane's views of lane route 02 (placement LEF and routed
Liberty), so their timing inside the lane is an estimate on the abstract SRAM models.

Where the route overflows
-------------------------

The congestion report of back 04 put most of the overflow in a few places of the spine:
around the egress-stage fence of column 1 (x 400 to 450 um, y 150 to 180 um, some
12,000), the fences of columns 0 and 2, and the pin edges of column 3, whose readout runs
east to the output FIFO. The cells there are not dense (30 to 50% of the area in 20 um
bins), but the wires are. A count of the nets whose pins lie on both sides of a vertical
cut through the spine gives the demand:

.. code-block:: text

    cut x (um)    100   180   300   420   470   530   600   650   770   890   950
    nets          914  2165  2385  3010  2313  1854  1519  1941  2722  1838   753

Column 1 carries the most: the ingress bus from the dispatcher to the spine's centre, the
same slots coming back west from the middle stage to the lane stages of columns 0 and 1,
and the egress bus. The 81 um spine has about 4,500 horizontal tracks on M2, M4 and M6
after the router's reserve, and the cells and fences in the middle take a share of them.
The congestion there is a capacity shortfall, not a placement accident.

The top's scan chains ran east along one horizontal band and back west along the next, so
consecutive flops sat under different column taps and clock gates, up to 100 ps apart.
In shift mode that needed a hold buffer on most scan paths.

Changes
-------

- Scan chains are stitched in clock-group order (``flow/top/scan.tcl``): the flops of
  each clock gate, and the ungated flops of each lane column, follow each other, snaking
  through 10 um strips, and the groups run west to east. The clk domain has 37 groups.
- Global placement is routability-driven at a target density of 45%, with the router's
  layer adjustments (``TOP_PLACE_ROUTABILITY``, ``TOP_PLACE_DENSITY``).
- Run 24 makes the spine 108 um tall instead of 81 um (die 1004.8 x 364.0 um, still
  about 2.8 times as wide as tall), for a third more horizontal tracks across every cut.

Two trials failed and were dropped:

- Padding on the legalizer to spread the repeater banks: ``detailed_placement`` crashed
  (signal 11 in ``PlacementDRC::checkPadding``, under ``placeGroups``) with global padding
  and with padding by master alike. The fences trigger it.
- A density of 45% without routability: the placer diverged (GPL-0305).

The trial of clock layers on the placement of run 23:

.. code-block:: text

    clocks on M2 to M7    overflow 18,386   insertion 1,466.4 ps, skew 304.3 ps at SS
    clocks on M6 and M7   overflow 20,149   insertion   767.6 ps, skew 155.4 ps at SS

With the lower layers open the router took the trunk onto M2 to M4, so clock nets stay
on M6 and M7. Marking the leaf nets as signals did not change the route: the router
takes its clock nets from the timer.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - back 04 (run 19 placement)
     - run 23
     - run 24
   * - placement: setup SS
     - +55.8 ps
     - +53.1 ps
     - +29.9 ps
   * - tree: setup SS, hold SS, hold FF
     - +0.6 ps, +16.2 ps, 0.0 ps
     - +9.5 ps, +22.5 ps, +4.0 ps
     - +8.0 ps, +20.4 ps, +7.1 ps
   * - tree: hold buffers
     - 18,362
     - 7,906
     - 6,956
   * - tree: insertion, skew at SS
     - 687.2 ps, 122.1 ps
     - 702.4 ps, 109.8 ps
     - 707.9 ps, 118.8 ps
   * - first global route: overflow
     - 29,082
     - 20,149
     - 8,061
   * - first global route: setup SS, hold FF
     - -63.1 ps, -27.9 ps
     - -53.0 ps, -33.4 ps
     - -68.6 ps, -23.9 ps

With the router's own iterations (30 allowed) the route of run 24 ends with no overflow
in six minutes. The detours cost setup: the worst path at SS moved from -68.6 ps to
-93.5 ps (TNS -0.63 ns, the trie broadcast to lanes 3 and 7, egress outputs and the
dispatcher's credit flags), and the hold at FF from -23.9 ps to -28.4 ps (egress entries
and APB registers). The clock reads 803.7 ps of insertion and 181.1 ps of skew at SS over
both levels: the lane pins at 459.6 to 475.6 ps, the lane's own 163 to 261 ps from its
view, and the top's port registers at the east end (``m_axis_tdata``) last at 803.7 ps.

.. code-block:: text

    Total         24384634       5088145           20.87%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:06:21
    6_groute_first SS: worst setup slack -93.5 ps, TNS -625.8 ps, worst hold slack -12.4 ps
    6_groute_first FF: worst setup slack 132.0 ps, TNS 0.0 ps, worst hold slack -28.4 ps

This placement is the one taken to detailed routing.
