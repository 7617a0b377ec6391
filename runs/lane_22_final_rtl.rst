Lane run 22: the present RTL
============================

This run builds the lane at 3bcb488 (the speculative ``first`` beat, the timeout rules of
16fecaf and the slot limit by policy) with
``taskset -c 0-7 make lane-final lane-final-views lane-picture`` on a clean clone. Timing
rests on the abstract SRAM models and is an estimate.

.. code-block:: text

    1_synth: 52057 cells (72 s)
    2_floorplan: starting utilization 53.47% (cells 9333 um2 with scan flops over 17455 um2 free)
    4_place: worst setup slack -37.5 ps, TNS -9335.5 ps, worst hold slack -9.1 ps; 53633 cells, SLVT 2.5%
    leaf balance round 1: target 361.0 ps, 15674 registers from 233.7 to 406.9 ps, 4045 delay buffers
    leaf balance round 2: target 371.8 ps, 15674 registers from 298.1 to 406.9 ps, 1727 delay buffers
    5_cts_tree SS: worst setup slack -486.3 ps, TNS -302369.1 ps, worst hold slack -75.3 ps
    [INFO RSZ-0032] Inserted 3123 hold buffers.
    5_cts SS: worst setup slack -45.1 ps, TNS -29803.6 ps, worst hold slack 15.0 ps
    5_cts FF: worst setup slack 201.8 ps, worst hold slack 4.7 ps
    5_cts SS: clock insertion 405.8 ps, skew 47.1 ps over 15674 clock pins
    5_cts: clock slew 61.1 ps at clkbuf_leaf_85_clk/A, 4 of 23238 pins over 60 ps (worst corner)
    5_cts: 64484 cells, SLVT 15.2% (3170 s)
    6_groute_first SS: worst setup slack -130.2 ps, TNS -238374.1 ps, worst hold slack -1.1 ps
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 24 hold buffers.
    6_groute SS: worst setup slack -165.1 ps, TNS -295204.4 ps, worst hold slack 9.4 ps
    6_groute FF: worst setup slack 158.2 ps, worst hold slack -8.1 ps
    6_groute SS: clock insertion 419.4 ps, skew 47.5 ps over 15674 clock pins
    6_groute: clock slew 70.6 ps at clkbuf_4_10_0_clk/A, 7 of 23238 pins over 60 ps (worst corner)
    6_groute: 64684 cells, SLVT 16.6%
    whole route after the repair: 0 overflow, 33.80% usage, 758,682 um

The tree stage ended better than on lane run 21 (-45.1 against -74.9 ps, TNS -29.8
against -90.0 ns), but the global route lost 85 to 120 ps against it again, and the
repair on the global route made the worst slack and TNS worse, as on lane run 21. The
route itself has no overflow. The worst endpoints at the global route are the enables of
the aligner's carry clock-gate copies (``u_aligner.g_carry[6].u_carry_gate.u_icg_clone5``
to ``clone16``, -160.9 to -163.5 ps): a gate copy takes its clock far earlier than the
registers that launch its enable, which lane run 20 met at the map gates and the input
buffer's gates. The tree also still lifts the early register groups by some 5,800 delay
buffers and adds 3,123 hold buffers.

The run was stopped in its detailed route, so the lane has no routed database, sign-off
or views on this RTL. What the next run needs, from these figures: gate enables with
margin at synthesis (a gate copy's early clock costs some 150 ps after the tree), a
repair on the global route that keeps the better result, and fewer balance delay
buffers (a tree whose groups start closer together).
