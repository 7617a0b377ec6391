Top run 25: floorplan and placement on the 248.5 um lane
========================================================

The lane grew to 248.5 x 132.3 um for four slots per context, so the top's floorplan,
power grid and supply bumps were made again. The die follows from the lane's abstract in
the floorplan script. This run took the placed views of lane run 26 (1ee22ab) and ran
``make top-pdn top-power-sources top-place top-early`` on four threads. Timing rests on
the lane's placed views and the abstract SRAM models, so it is an estimate.

.. code-block:: text

    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 1098.792 374.760 ) um
    1_synth: 39953 cells
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...
    (egress_port region: 14 cells, 4.987 um2, region area 21.870 um2)

The first placement diverged inside the fence that holds the egress port registers next
to ``m_axis_tready``. The fence was 8.1 x 2.7 um (ten rows), where the 225 um lane's die
had placed it without fault. Both pin fences were made 20 rows tall, 8.1 x 5.4 um, which
the placer met.

.. code-block:: text

    4_place: worst slack max -25.97, worst slack min 10.16, tns max -51.10
    trie_data[86]_reg -> g_lane[3].u_lane: -26.0 ps
    Design area 274083 um^2 67% utilization; 55730 cells
    early checks: placement, exceptions, sdc, constrained passed

.. list-table::
   :header-rows: 1

   * - figure
     - top 24 (225 um lane)
     - top 25 (248.5 um lane)
   * - die
     - 1004.8 x 364.0 um
     - 1098.8 x 374.8 um
   * - setup at placement (SS)
     - +29.9 ps
     - -26.0 ps (TNS -51 ps)

The worst placed path is the trie broadcast's data register into the far east lane, which
the wider die lengthens. The supply bump list was regenerated from this grid. The tree,
routes and sign-off were not run, and the lane views are of placement, not of a routed
lane.
