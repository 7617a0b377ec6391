Lane run 23: the present RTL routed, not closed
===============================================

This run builds the lane at ae3b09e with ``taskset -c 0-11 make lane-final lane-final-views
lane-picture`` on twelve threads. Against lane run 22 it has three changes:

- The ownership unit forms its issue stage's row compares a cycle ahead (3d86676). On lane
  run 22 every failing path but the macro paths started at the issue stage's row register
  (``pay_row[6]``, the ownership unit's ``m0_ctx``), whose compares with the decision
  stage's row and the last written rows decide ``go``, which feeds the granule map's issue,
  the map and slot registers and the aligner's stall. The compares are now registered, for
  both windows that the stage can hold, and selected by registered flags. The lane bench
  with the RTL's assertions checks the selection against the rows in every run.
- The ownership macros' clock buffers are left out of the leaf balance (ae3b09e), so that
  their read data, which starts the policy decision into the merge, launches early.
- Setup repair on the global routes is off (it made lane runs 21 and 22 worse).

The run was stopped in the ECO's repair, which started on 5,332 failing endpoints and had
moved the worst slack from -157.6 to -143.9 ps after 1,400 iterations. The final stage,
views and sign-off were then made from the detailed route itself
(``make lane-final lane-final-views lane-picture LANE_ROUTED_SOURCE=7_route``), so that the
present RTL has a routed lane and a sign-off result. Timing rests on the abstract SRAM models
and is an estimate.

.. code-block:: text

    1_synth: 52161 cells (115 s)
    starting utilization 53.63% (cells 9362 um2 with scan flops over 17455 um2 free)
    4_place: worst setup slack -29.9 ps, TNS -6650.9 ps, worst hold slack -9.3 ps; 53664 cells, SLVT 2.7%
    leaf balance round 1: target 363.3 ps, 15696 registers from 228.6 to 395.2 ps, 4297 delay buffers
    leaf balance round 2: target 371.0 ps, 15696 registers from 232.9 to 395.2 ps, 1888 delay buffers
    [INFO RSZ-0032] Inserted 3355 hold buffers.
    5_cts SS: worst setup slack -156.8 ps, TNS -102533.6 ps, worst hold slack 18.7 ps
    5_cts SS: clock insertion 388.3 ps, skew 156.4 ps over 15696 clock pins
    5_cts: 65105 cells, SLVT 15.2% (2709 s)
    6_groute_first SS: worst setup slack -125.2 ps, TNS -110414.8 ps, worst hold slack -6.3 ps
    6_groute SS: worst setup slack -121.4 ps, TNS -132019.4 ps, worst hold slack 23.9 ps
    6_groute FF: worst setup slack 195.1 ps, TNS 0.0 ps, worst hold slack 4.1 ps
    whole route after the repair: 0 overflow, 33.37% usage, 750,487 um (437 s)
    [INFO DRT-0199]   Number of violations = 0.   (7_route, 4745 s)
    9_eco_routed SS: worst setup slack -172.1 ps, TNS -199012.8 ps, worst hold slack 15.3 ps
    9_eco_routed FF: worst setup slack 195.3 ps, TNS 0.0 ps, worst hold slack -0.8 ps

.. list-table::
   :header-rows: 1

   * - stage (SS)
     - lane run 22
     - lane run 23
   * - placement
     - -37.5 ps, -9.3 ns
     - -29.9 ps, -6.7 ns
   * - tree
     - -45.1 ps, -29.8 ns
     - -156.8 ps, -102.5 ns
   * - first global route
     - -130.2 ps, -238.4 ns
     - -125.2 ps, -110.4 ns
   * - global route, end of stage
     - -165.1 ps, -295.2 ns
     - -121.4 ps, -132.0 ns
   * - detailed route, extracted
     - not run
     - -172.1 ps, -199.0 ns

The global route's TNS halved, but the worst slack stayed where it was, for three causes
that the reports of this run show:

- Synthesis merged registers that hold the same value. The window context's copy for the
  ownership unit (3d86676) was merged back, so that the copy register
  (``u_aligner.win_ctx_q2``) drives every load of the window's context, and the tree stage's
  worst path runs from it through the granule map's slot lookup and ``win_take`` into the
  aligner's beat gate copies (-156.8 ps). The ownership unit's ``m0_ctx`` and the granule
  map's ``check_ctx`` are one register as well, so the completion check's row select
  (eight rows of 256 bits, ``group_full``) hangs on the register whose compares were moved
  (-121.4 ps at the global route).
- The aligner's gate enables still follow ``win_take``, and a gate copy takes its clock
  some 70 ps ahead of the registers that launch the enable.
- The ownership macros launch early now (231.9 ps against 388.3 ps for the latest register
  at SS), which widens the skew over all clock pins from 47.1 to 156.4 ps.

What the next run needs: registers that synthesis cannot merge (a copy that differs in its
load condition, or a netlist attribute that survives ``opt_merge``), a pipeline stage or
skid between the granule map's issue and the aligner's stall, and the macro launch taken
back into the balance if the decision path no longer needs it.

Sign-off of the detailed route (lane sign-off 11)
-------------------------------------------------

``signoff run signoff/frag_lane.toml -j 7`` on the final stage of the detailed route
(``LANE_ROUTED_SOURCE=7_route``), 2,319 s:

.. code-block:: text

    FAIL  electrical   6 of 13 items passed
            fail slew/func/SS: 112 pins over; worst _69037_/A1 0.4253 ns (at most 0.32)
            fail port_buffers: 5 ports meet logic with no buffer or pad between: rst_n, scan_out[1], scan_out[2], scan_out[4], scan_out[5]
    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.17207 ns (at least 0), pay_pair$_DFFE_PP_/QN to u_merge.g_bank[3].last_q[93]$_DFF_P_/D; 4839 of 33698 endpoints miss, by 199 ns in all
    FAIL  record       10 of 18 items passed
    figures: ... synth_cells=52153 ... cell_area_um2=11184 ... power_mw=71.092 period_ns=0.889 setup_slack_ns=-0.17207 hold_slack_ns=0.000998 ...
    SIGNOFF FAIL frag_lane (not signed off): 26 passed; failed: slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passes on this route, among them DRC, LVS, IR drop, the gate-level
bench, equivalence, hold in every mode and corner (+1.0 ps), the clock checks, coverage
and mutants. The slew and port-buffer items are what the skipped ECO round repairs on
every earlier lane. The record item compares with lane sign-off 10 (the earlier RTL), which
``runs/signoff.csv`` keeps, since a failing run is not recorded. Power (71.1 mW) rests on
the abstract SRAM models and is an estimate.
