Lane run 25: four slots per context, to the global route
========================================================

This run builds the lane on the RTL with four slots per context (specification, *Final
fragments that end inside a granule*), with ``make lane-final lane-final-views
lane-picture`` on eight threads to placement and twelve after it. Four builds of the RTL
were made, because the first one showed the slot logic far outside the period. The second
and third were taken to placement only, as trials, the fourth (the present RTL) was
taken through its global route with ``make lane-groute``, and none of the builds was
routed in detail. Timing rests on the abstract SRAM models and is an estimate.

Four slots in place of two raised the lane's cell area at synthesis from 9,420 to
10,400 um2 (58,404 cells at 759df5d), which starts at 59.5% at 225 um. The lane grew in
width, to 241.5 um at 759df5d, and to 248.5 um for the settle registers that the third
build added.

.. code-block:: text

    759df5d  1_synth: 58404 cells; starting utilization 53.05% (cells 10400 um2 over 19606 um2 free)
    759df5d  4_place: worst setup slack -1104.4 ps, TNS -1162061.6 ps, worst hold slack -9.1 ps
    759df5d  5_cts SS: worst setup slack -1126.9 ps, TNS -1319018.5 ps, worst hold slack 14.9 ps
    759df5d  6_groute SS: worst setup slack -1292.5 ps, TNS -1651792.5 ps, worst hold slack 11.8 ps
    011862d  4_place: worst setup slack -137.3 ps, TNS -139011.7 ps; 63217 cells, SLVT 2.4%
    0dc9319  1_synth: 61535 cells; starting utilization 54.15% at 245 um (cells 10863 um2 over 20062 um2 free)
    0dc9319  4_place: worst setup slack -55.2 ps, TNS -17595.0 ps, worst hold slack -9.1 ps
    0dc9319  4_place: 63599 cells, SLVT 1.6%, placed utilization 56.66%
    e94d47b  2_floorplan: starting utilization 52.91% at 248.5 um (cells 10854 um2 over 20512 um2 free)
    e94d47b  4_place: worst setup slack -84.2 ps, TNS -77186.0 ps, worst hold slack -9.1 ps
    e94d47b  4_place: 63420 cells, SLVT 1.0%, placed utilization 55.35%
    e94d47b  5_cts SS: worst setup slack -87.7 ps, TNS -90591.5 ps, worst hold slack 15.8 ps
    e94d47b  5_cts FF: worst setup slack 198.2 ps, TNS 0.0 ps, worst hold slack 3.0 ps
    e94d47b  5_cts SS: clock insertion 425.1 ps, skew 170.1 ps over 17537 clock pins
    e94d47b  5_cts: 75361 cells, SLVT 13.3% (2640 s)
    e94d47b  6_groute SS: worst setup slack -403.9 ps, TNS -527828.5 ps, worst hold slack 8.9 ps
    e94d47b  6_groute FF: worst setup slack -54.9 ps, TNS -589.1 ps, worst hold slack -4.7 ps
    e94d47b  global route: 0 overflow, 40.18% usage (1832 s for the stage)

The first build's worst paths ran from the write stage's context register through the
select of a slot's old state by context and the BSD-right packing of its owners into the
slot registers, about 2 ns of logic (1,400 endpoints), and from the aligner's window
context through the slot lookup and the BSD-right owner count into the slot check's
decision (-324 ps), which also slowed the issue paths into the length and check registers
(-280 ps). Its tree and global route (no overflow, 41.32% usage) were made before this
was read, and its detailed route was stopped at its start.

The RTL then settled a slot in two cycles, with the old state registered by context first,
and made the slot lookup's window compares for each context before the one-hot context
select (011862d). The second build read -137.3 ps at placement: the slot check's decision
(-118 ps), the settle's second cycle (-110 ps) and the merge's write data (-93 ps, 512
endpoints). The third build (0dc9319) took the slot check to two cycles, the lookup and then
the BSD-right owner count, and the settle to three, the old state, the runs of owners and
their packing. Its placement reads -55.2 ps, on the settle's middle cycle (old state into
the registered runs), with 664 endpoints below zero in a placement-parasitics report of
the same database, the worst -27 ps there.

.. list-table::
   :header-rows: 1

   * - build (SS)
     - placement
     - tree
     - global route
   * - lane run 24 (5c6679b, two slots)
     - -3.2 ps, -0.04 ns
     - +0.5 ps, 0
     - -115.4 ps, -47.3 ns
   * - 759df5d
     - -1,104.4 ps, -1,162 ns
     - -1,126.9 ps, -1,319 ns
     - -1,292.5 ps, -1,652 ns
   * - 011862d
     - -137.3 ps, -139 ns
     - not run
     - not run
   * - 0dc9319 (245 um)
     - -55.2 ps, -17.6 ns
     - not run
     - not run
   * - e94d47b (RTL of 4ef2cb6, 248.5 um)
     - -84.2 ps, -77.2 ns
     - -87.7 ps, -90.6 ns
     - -403.9 ps, -527.8 ns

The present RTL (4ef2cb6, built at e94d47b, which adds only documents and bench cases)
differs from 0dc9319 by a window that needs a new slot waiting for settling slots only
when all four are taken, and by assertions written for Icarus. At 248.5 um it reads
-84.2 ps at placement (TNS -77.2 ns). Its worst paths are no longer the slot logic but the
ownership macro's output through the decision into the merge's write data
(``u_merge.g_bank[*].last_q``), the path that limited lane runs 23 and 24, which the wider
lane lengthens between the ownership column and the payload columns. The lane bench's
workload reads 0.8333 lane beats per cycle on this RTL and the top bench's 0.9956 ingress
beats per cycle (0.9967 with two slots). After its tree it reads -87.7 ps at SS (TNS
-90.6 ns) and +3.0 ps of hold at FF, where lane run 24 had closed setup (+0.5 ps), so the
wider lane's decision-to-merge path is the next cause to work on, before routing. The
tree's insertion is 425.1 ps and its skew 170.1 ps at SS (395.3 and 131.2 ps on lane run
24). Its global route has no overflow but reads -403.9 ps at SS (TNS -527.8 ns), against
-115.4 ps on lane run 24. The worst path there runs from the aligner's window index
(``u_aligner.win_index_q2``) through the slot lookup into the clock-gate check of the
aligner's window gate, with an 88 ps wire of 265 ps slew on the way: the slot lookup's
compares for each context spread the window index over the wider lane. That path, and the
decision-to-merge path, are the causes to work on before a detailed route. Its detailed
route, ECO and threshold-voltage rounds, views and sign-off were not run.
