Lane run 24: the timing RTL, closed after the tree
==================================================

This run builds the lane at 5c6679b with ``make lane-final lane-final-views lane-picture``
(synthesis to placement on eight threads, the later stages on twelve). Its ECO stage
stopped at its own input check (hold repair had put a delay cell on ``in_hash[7]``'s port
net), and 11a4674, which buffers such a port again, was run from the ECO stage on; the
stages before it are the same at both commits. Timing rests on the abstract SRAM models
and is an estimate.

Against lane run 23 the RTL has these changes (5c6679b), for the causes that run 23 showed:

- The old words of the ownership decision and of the merge are selected by one-hot flags
  of the decision stage, four for each merge position and four for each ownership word,
  in place of the pair flop (``pay_pair``) that drove 512 selects: lane sign-off 11's
  worst path. Flags that hold different functions cannot be merged by synthesis, as the
  window context's copy was.
- The input buffer's read pointer is one-hot and its fill has a registered non-empty flag,
  for the head register's selects (-130 ps on lane run 23, a BUFx2 chain of 180 ps slews).
- The granule map writes a window's granules in the cycle after its issue, from registers,
  and its lookups and the completion check add the pending granules. The issue decision
  then reaches no map register (2,028 of lane run 23's failing endpoints). The map rows are
  selected by a one-hot copy of the window context, the completion check by one-hot flags,
  and the checked length is taken at the issue. The overlap event is registered.
- A skid register behind the aligner's window register. The aligner stalls on its flag, so
  the granule map's take reaches only the window and skid registers' enables, no longer the
  beat, spare and carry gates' (the tree stage's worst paths on lane run 23).

Assertions in the RTL check the one-hot flags, the non-empty flag and the skid against the
values that they replace; the lane bench with assertions passes all 12 runs.

.. code-block:: text

    1_synth: 51356 cells (75 s)
    starting utilization 53.97% (cells 9420 um2 with scan flops over 17455 um2 free)
    4_place: worst setup slack -3.2 ps, TNS -35.8 ps, worst hold slack -9.1 ps; 52302 cells, SLVT 0.3%
    leaf balance round 1: target 358.0 ps, 16062 registers from 219.0 to 398.5 ps, 4232 delay buffers
    leaf balance round 2: target 366.7 ps, 16062 registers from 265.9 to 398.5 ps, 1859 delay buffers
    [INFO RSZ-0032] Inserted 3081 hold buffers.
    5_cts SS: worst setup slack 0.5 ps, TNS 0.0 ps, worst hold slack 22.7 ps
    5_cts FF: worst setup slack 214.2 ps, TNS 0.0 ps, worst hold slack 3.7 ps
    5_cts SS: clock insertion 395.3 ps, skew 131.2 ps over 16062 clock pins
    5_cts: 63348 cells, SLVT 13.2% (1722 s)
    6_groute_first SS: worst setup slack -114.2 ps, TNS -34780.9 ps, worst hold slack -16.7 ps
    6_groute SS: worst setup slack -115.4 ps, TNS -47300.5 ps, worst hold slack 17.7 ps
    6_groute FF: worst setup slack 179.9 ps, TNS 0.0 ps, worst hold slack -16.3 ps
    global route: 0 overflow, 35.81% usage, 800,833 um (990 s for the stage)
    [INFO DRT-0199]   Number of violations = 0.   (7_route, 5110 s)
    9_eco_routed SS: worst setup slack -149.3 ps, TNS -71641.6 ps, worst hold slack 17.8 ps
    9_eco_routed FF: worst setup slack 155.0 ps, TNS 0.0 ps, worst hold slack -11.3 ps
    9_eco: 550 ports buffered; 21 enable nets split by 64 buffers; 55 buffers for slew
    9_eco: 1 ports buffered again ahead of hold delay cells
    9_eco_repaired SS: worst setup slack 15.0 ps, TNS 0.0 ps, worst hold slack 23.3 ps
    9_eco_repaired FF: worst setup slack 189.3 ps, TNS 0.0 ps, worst hold slack 5.3 ps
    9_eco_estimated: 0 pins over 320 ps of slew

.. list-table::
   :header-rows: 1

   * - stage (SS)
     - lane run 23
     - lane run 24
   * - placement
     - -29.9 ps, -6.7 ns
     - -3.2 ps, -0.04 ns
   * - tree
     - -156.8 ps, -102.5 ns
     - +0.5 ps, 0
   * - global route, end of stage
     - -121.4 ps, -132.0 ns
     - -115.4 ps, -47.3 ns
   * - detailed route, extracted
     - -172.1 ps, -199.0 ns
     - -149.3 ps, -71.6 ns
   * - ECO repair, on the extraction
     - stopped
     - +15.0 ps, 0

The tree stage closes for the first time on the present RTL. The global route then loses
115 ps, on 1,579 endpoints at SS (read on the global routes of ``6_groute.odb``): 512 are
the merge's write data, from a decision-stage flop through the tag compares and the take
into ``u_merge.g_bank[*].last_q`` (-115.4 ps, -26.4 ns), where one wire from the ownership
column to the payload {0,1} column takes 69 ps; the rest are the aligner's beat register
into its window data (-64.8 ps), the ownership unit's ``m1_valid`` into the slot registers
(-53.4 ps) and the completion result into the gate enables of the input buffer and the
context table (-40.9 ps). The ECO repairs all of them on the extracted wires.

The top bench's workload figure reads 0.9967 on this RTL, against 0.9972 before it: the
workload has one more one-cycle gap (6 against 5 over the 1,805 measured cycles). The same
RTL without the skid register reads 0.9972 (its trial build, taken to placement only, read
-21.8 ps and TNS -0.76 ns there, against -3.2 ps and -0.04 ns with the skid register), and with the skid register counted out of the
windows in flight (a probe, not kept) 0.9967, so the flags that hold first beats are not the
cause. The gaps of the two designs are the same up to cycle 2,297 and differ after it; traced
from cycle 2,400, the lanes' credits already differ, with every skid register empty in
each traced cycle. The fragmented workload reads 0.9937 (0.9929
before), and the lane's 0.8318 is unchanged.

The run stopped in the whole route from the ECO's guides (``9_eco_route``), at its second
iteration with 3,746 violations, when its machine was replaced, and its databases were
lost with it. The threshold-voltage round, the final stage and the lane's sign-off were
not run. The RTL changed after it (four slots per context), so the run was not repeated.
