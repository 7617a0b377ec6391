Lane run 21: the speculative first beat, and macro clocks as a probe
====================================================================

This run built the lane at aee6230 (the RTL of fc8b813: the speculative ``first`` beat in
place of the held beat, before the policy-dependent slot limit) with
``taskset -c 0-7 make lane-final lane-final-views lane-picture`` on a clean clone, and the
global route stage of 0b4720f, which routes the whole netlist again after the timing
repair. It was stopped in its detailed route when the RTL changed again, so it has no
routed database, sign-off or views. Timing rests on the abstract SRAM models and is an
estimate.

.. code-block:: text

    1_synth: 51779 cells
    4_place: worst setup slack -30.5 ps, TNS -8648.4 ps, worst hold slack -9.1 ps; 53224 cells, SLVT 2.4%
    leaf balance round 1: target 366.5 ps, 15663 registers from 220.3 to 415.0 ps, 4297 delay buffers
    leaf balance round 2: target 375.0 ps, 15663 registers from 294.4 to 415.0 ps, 2249 delay buffers
    5_cts_tree SS: worst setup slack -489.6 ps, TNS -381283.5 ps, worst hold slack -71.9 ps
    [INFO RSZ-0032] Inserted 3244 hold buffers.
    5_cts SS: worst setup slack -74.9 ps, TNS -89990.3 ps, worst hold slack 13.5 ps
    5_cts SS: clock insertion 413.1 ps, skew 53.3 ps over 15663 clock pins
    5_cts: 64917 cells, SLVT 15.8% (4322 s)
    6_groute_first SS: worst setup slack -114.3 ps, TNS -213811.9 ps, worst hold slack 0.6 ps
    6_groute SS: worst setup slack -143.4 ps, TNS -309263.4 ps, worst hold slack -3.2 ps
    6_groute FF: worst setup slack 169.8 ps, worst hold slack -24.5 ps
    6_groute: clock slew 116.0 ps at u_readout.capture_odd[1]$_DFF_PP_/CLK, 15 of 23984 pins over 60 ps
    whole route after the repair: 0 overflow, 33.96% usage, 763,403 um (1741 s)

The whole route after the repair ended with no overflow, so the stage change of 0b4720f
works. Timing did not close: the worst paths at the global route run from the aligner's
beat register (``u_aligner.a_beat[299]``, behind its clock gate at 409 ps) through the
completion check into the readout's ``last_row``, ``length`` and ``hash`` registers, with
two long placement buffers (167.8 ps of slew on one wire), and the repair on the global
route made TNS worse. The tree is the other cause: the leaf balance adds some 6,500 delay
buffers to lift the early register groups (220 ps) to the 90th percentile (375 ps), and
the tree stage then adds 3,244 hold buffers; the lane ends the stage with 64,917 cells
against lane run 19's 57,364.

Macro clocks (probe, not taken)
-------------------------------

On lane run 20's global route the worst setup path left an ownership SRAM, whose clock
the leaf balance had delayed by seven buffers (136 ps), and ran into the merge (-87.0 ps).
A copy of this run's placement went through a tree stage in which the macros' clock
buffers take no balance delay and instead get the delay buffers that split their input
and output setup slack evenly (three threads, so not byte-equal to this run):

.. list-table::
   :header-rows: 1

   * - 5_cts at SS
     - this run
     - macro clocks
   * - worst setup slack
     - -74.9 ps
     - -70.8 ps
   * - TNS
     - -90.0 ns
     - -69.4 ns
   * - hold buffers
     - 3,244
     - 3,461
   * - skew over the clock pins
     - 53.3 ps
     - 157.3 ps

The payload macros took eight delay buffers each (their inputs had -81.5 to -40.8 ps
before repair), which is skew that the project's clock check counts against the lane's
40 ps share. The gain at the tree stage was 4 ps of WNS, so the change was not taken.
