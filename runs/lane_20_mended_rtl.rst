Lane run 20: the mended RTL at 225 x 132.3 um
=============================================

The RTL of commit 3b51f22 mends three defects (see the README): the held beat in the
context table, byte-exact final fragments in the granule map, ownership unit and merge,
and the APB wait at the top. The granule map's two slots per context (32 flops each, with
their clock gates) raised the lane's cell area, scan flops counted, from what the
126.9 um outline holds at 53% to 9,247.6 um2, 56.90% at 126.9 um, so the outline is
132.3 um tall (the floorplan report's height for 53% was 132.27 um). Each attempt ran
``taskset -c 0-7 make lane-final lane-final-views lane-picture`` on a clean clone. Timing
rests on the abstract SRAM models and is an estimate.

.. code-block:: text

    1_synth: 51258 cells (3b51f22)
    2_floorplan: starting utilization 52.98% (cells 9248 um2 over 17455 um2 free)
    4_place: worst setup slack -1.5 ps, TNS -1.5 ps, worst hold slack -9.1 ps; 52086 cells
    placed utilization 55.06%

First attempt: a clock-gate enable behind the slot lookup
---------------------------------------------------------

The tree stage of the first attempt (3b51f22) read, before its repair:

.. code-block:: text

    5_cts_tree SS: worst setup slack -408.0 ps, TNS -266617.9 ps, worst hold slack -68.8 ps
    5_cts_tree SS: clock insertion 390.6 ps, skew 37.1 ps over 15649 clock pins
    repair, first line: WNS -226.284 ps, 1771 endpoints, worst u_granule_map.g_ctx[2].u_map_gate.u_icg_clone19/ENA

On the synthesized netlist (OpenSTA at SS, ideal clocks) the path to the map gates'
enables runs from the window's context register through the slot lookup (the eight-way
select of each context's slot granules and the compare with the window), the slot wait,
``issue_load`` and the gate's enable, 723.1 ps with 87.0 ps of slack. A gate copy takes
its clock far earlier than the registers that launch the path, so the margin was gone
after the tree. The run was stopped in its tree stage's repair.

Commit 7bb9438 opens the map's and the slots' gates for any window of their context and
lets the issue select the data, and ea07df6 lets the merge's issue data register take
every window offered while the issue stage is free (its enable was then the worst gate
enable, +74.4 ps at synthesis). On ea07df6's synthesized netlist the worst gate enables
are the aligner's (+121.9 ps and more).

Second attempt
--------------

.. code-block:: text

    1_synth: 51258 cells (ea07df6)
    4_place: worst setup slack -1.7 ps, TNS -22.8 ps, worst hold slack -9.1 ps; 52804 cells
    placed utilization 55.57% (cells 9700 um2 over 17455 um2 free)
    5_cts_tree SS: worst setup slack -511.9 ps, TNS -316756.6 ps, worst hold slack -67.5 ps
    5_cts_tree SS: clock insertion 403.6 ps, skew 48.9 ps over 15649 clock pins
    repair, first line: WNS -267.058 ps, 3976 endpoints, worst u_input.g_entry[6].u_gate.u_icg_clone31/ENA
    repair, iteration 1200: WNS -49.574 ps, worst u_merge.g_bank[2].last_q[48]/D

The input buffer's entry gates take ``fifo_push``, which carries the head pop from the
context table; on ea07df6's synthesized netlist they have 190.9 ps of slack with ideal
clocks and -267.1 ps after the tree. A variant that writes every port beat at the write
pointer (the entry is free when the beat goes straight to the head) and opens the head
register's gate whenever a beat waits gives them 635.8 ps at synthesis; it passes the
lane bench and was run up to its tree stage alongside (not committed).

The tree stage's repair then took setup to -47.0 ps at SS with 3,165 hold buffers:

.. code-block:: text

    5_cts SS: worst setup slack -47.0 ps, TNS -20455.6 ps, worst hold slack 5.7 ps
    5_cts FF: clock insertion 256.9 ps, skew 37.2 ps over 15649 clock pins
    5_cts: clock slew 63.9 ps at clkbuf_leaf_85_clk/A, 5 of 23225 pins over 60 ps (worst corner)
    5_cts: 63726 cells, SLVT 14.4%
    6_groute_first SS: worst setup slack -89.9 ps, TNS -44970.9 ps, worst hold slack 0.9 ps
    6_groute_first FF: worst setup slack 199.3 ps, TNS 0.0 ps, worst hold slack -5.0 ps
    repair on the global route: WNS -94.3 ps to -61.6 ps, worst u_merge.g_bank[2].last_q[28]/D, 2,780 endpoints
    [INFO RSZ-0032] Inserted 128 hold buffers.
    ingress region: 749 hold buffers padded by 2 sites
    [ERROR GRT-0116] Global routing finished with congestion.

The first global route had no overflow (32.4% of the resources used). The incremental
route after the repair, with 63,970 cells (lane run 19 ended with 57,364), stopped with
congestion, and the build stopped there. The lane is therefore not routed on the mended
RTL. What stands out against lane run 19: 6,400 more cells at the tree stage, mostly hold
buffers, the tree's insertion 403.6 ps against 348.0 ps, and the worst setup path now in
the merge's per-byte write data (``last_q``) after the take decision. The congestion map
was not read before the run ended; the next run starts from this stage with those three
causes. Neither the lane's sign-off nor its views were made, so the top could not be
built on the mended RTL either.

Route after the repair
----------------------

We reran the global route stage of this run from its saved tree database with the repaired
netlist routed twice: the incremental route as before, then a whole route of the same
netlist. The incremental route again reported congestion (GRT-0115, GRT-0116), while the
whole route had none:

.. code-block:: text

    whole route: 0 overflow, 32.75% of the resources used, 738,017 um of wire
    6_groute SS: worst setup slack -87.0 ps, TNS -65.1 ns
    6_groute FF: worst hold slack 2.3 ps
    6_groute: clock insertion 417.1 ps at SS, 8 clock pins over 60 ps (worst 71.1 ps at clkbuf_leaf_85_clk/A)
    6_groute: 63,966 cells, SLVT 15.1%

The congestion was therefore a fault of the incremental route and not of the placement.
The stage now lets the incremental route end congested and routes the whole netlist after
it, which still fails on real overflow. The worst setup paths stayed in the aligner's beat
register (``u_aligner.a_beat[99]/D``), the merge's ``last_q`` and the input buffer's clock
gate enables, whose gates see an early clock. The stage took about 50 minutes at four
threads, most of it in the timing repair.
