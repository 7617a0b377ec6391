Top back 05: the first detail-routed top
========================================

Top run 24's placement (108 um spine, scan chains by clock group, commit f4d9ca7) was
taken through the tree, global route with 30 router iterations, detailed route with 20
passes on seven threads, fill, extraction and GDS (``make top-final``). The back end
used the lane's views of lane route 02 (placement LEF, routed Liberty and GDS), so every
timing figure inside the lanes rests on the abstract SRAM models and is an estimate.

Route
-----

Global route ended with no overflow after six minutes of router iterations (8,061 after
the first pass). The detailed route took 88 minutes and converged steadily:

.. code-block:: text

    pass        0      1     2     3     4    5    6    7    8    9   10   11   12 ... 20
    violations  45602  11519 8939  1874  1126 710  539  419  328  204  168  120  104 ... 24

    Viol/Layer          M2     M3     M4     M6
    EOL                  1      0      1      0
    Metal Spacing        0      4      1      0
    Rect Only            0      0      0      6
    Short                3      1      0      1
    eolKeepOut           3      0      3      0

Of the 24 violations left, 16 lie at the west edge (x 4 to 7 um, y 155 to 215 um) among
the ingress pins, their port buffers and the ingress slice's port registers, six are
``Rect Only`` markers where the column 1 trunk's double-width M6 wire turns (x 434 um,
y 141.5 and 230.2 um), and two are M3 spacing to VSS beside the egress fences.

Timing with extracted parasitics
--------------------------------

The flow's own report on the final database, with its extraction, in ``func`` with the
scan enable held at 0:

.. code-block:: text

    8_final SS: worst setup slack -108.6 ps, TNS -1233.8 ps, worst hold slack -44.7 ps
    8_final FF: worst setup slack 175.9 ps, TNS 0.0 ps, worst hold slack -60.8 ps
    8_final SS: clock insertion 891.4 ps, skew 210.4 ps over both levels
      lane clock pins 517.9 to 547.1 ps (29.2 ps apart), lane view adds 163.0 to 261.0 ps
      top registers mean 789.8 ps over 16267 pins, lane registers mean 744.5 ps

With extracted wires the trunk is about 70 ps slower than the global route's estimate
(lane pins at 460 to 476 ps there), and the lane pins lie 29 ps apart instead of 16. The
top's registers were balanced at the tree stage to a lane pin latency of about 425 ps, so
they now arrive 45 ps after the lane registers' mean on average, and the skew over both
levels (210 ps) adds the lane's own 98 ps spread, the trunk's 29 ps and the top's own
spread of 179 ps between its earliest tap (``lane_valid[2]_reg``) and the egress entries.

ECO trial
---------

``make top-eco``'s three sessions ran once on a copy of this database (run by hand with
the stage's settings, since the copy's content stamps named another folder). On the
flow's own extraction, repair with the routed cells locked reached:

.. code-block:: text

    7_eco_routed SS: worst setup slack -108.6 ps, TNS -1233.8 ps, worst hold slack -44.7 ps
    7_eco_repaired SS: worst setup slack 0.0 ps, TNS 0.0 ps, worst hold slack 15.1 ps
    7_eco_repaired FF: worst setup slack 183.2 ps, TNS 0.0 ps, worst hold slack 5.0 ps
    7_eco: 2008 cells new, resized or moved, 3503 nets routed again

The incremental route then stopped on DRT-1231 (a register's SE pin without an access
point) on ``lane_timeout[0]_reg``, ``u_egress_merge.arrive_beat[246]_reg`` and
``u_egress_merge.entry[2368]_reg`` in turn. Each time the nets of the cells within 2 um
lost their wires and the router started again; the third restart came in its second pass
(7,891 markers after the first), and the run was stopped after 40 minutes. Every pin
that lost its access was a scan-enable pin, so the scan enable's nets, which the repair
may buffer or route again, are the likely cause; that was not confirmed. The next trial
holds those nets and their drivers fixed in the ECO. The final stage still takes
``7_route``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - global route (run 24)
     - routed and extracted
   * - setup SS, TNS
     - -93.5 ps, -0.63 ns
     - -108.6 ps, -1.23 ns
   * - hold SS, FF
     - -12.4 ps, -28.4 ps
     - -44.7 ps, -60.8 ps
   * - insertion, skew at SS over both levels
     - 803.7 ps, 181.1 ps
     - 891.4 ps, 210.4 ps
   * - router violations
     - overflow 0
     - 24
   * - cells
     - 69,237 instances
     - 69,237 instances, 421,915 fill cells, 66% of the die with the lanes
