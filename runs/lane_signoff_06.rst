Lane sign-off 05 and 06: whole runs on lane run 17
===================================================

Both whole runs (``make lane-signoff``, eight jobs, 14 and 16 minutes) took the final views
of lane run 17. Sign-off 05 judged the ECO's whole route before the threshold-voltage
round, sign-off 06 the final views after it (commit 3d23914, ``LANE_ROUTED_SOURCE =
9_eco_vt``, copied to ``lane_final_17``).

.. code-block:: text

    figures: bench_lane_beats_per_cycle=0.8318 synth_cells=48189 cell_area_um2=10167
      wire_length_um=5.8818e+05 power_mw=64.673 period_ns=0.889 setup_slack_ns=-0.009361
      hold_slack_ns=0.004058 timed_endpoints=65342
    SIGNOFF FAIL frag_lane (not signed off): 24 passed; failed: routing, lvs; open: slack,
      electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Routing and LVS fail only on their pending rows, under which nothing fails any more, and
those rows are removed. The layout is clean: no router marker, short or open, and the DRC
deck passes.

.. list-table::
   :header-rows: 1

   * - check
     - sign-off 03 (lane run 15)
     - sign-off 06 (lane run 17)
   * - slack: setup at SS
     - -32.2 ps, 202 endpoints, TNS -1.728 ns
     - -9.4 ps, 26 of 32,080 endpoints, TNS -0.144 ns (``pay_pair`` to
       ``u_aligner.u_beat_gate.u_icg_clone1/ENA``); -37.1 ps in sign-off 05
   * - slack: hold at FF
     - -1.1 ps, 1 endpoint
     - +4.1 ps (passes)
   * - electrical
     - 76 data pins over 320 ps at SS, 7 ports without a buffer
     - 10 scan-enable pins of the granule map's gate copies over 320 ps at FF (worst
       329.8 ps), in func and shift; every port buffered
   * - routing
     - 66 markers, 16 shorts
     - 0 markers, 0 shorts, 0 opens
   * - lvs
     - 13 shorts
     - 0 shorts, 0 opens of 58,192 nets
   * - drc
     - passes (258 rules)
     - passes (258 rules)
   * - clocks
     - pass (slew 34.7 ps at TT, port registers within 22.0 ps)
     - pass (slew 32.2 ps at TT, port registers within 12.9 ps of a mean of 297.4 ps at
       SS)
   * - ir
     - VDD 0.74%, VSS 0.70%
     - VDD 0.56%, VSS 0.58% (estimates, macros at 3.0 and 1.6 mW)
   * - record
     - no row
     - no row (a failing run is not recorded)

The scan-enable net of the granule map's gate copies is one BUFx24 (``load_slew11263``)
driving 69 SE pins over 35 fF of wire. It passes at SS and TT and fails only at FF. The
ECO buffered it on the extraction of the lane's own route, and the whole route from the
guides left its wire longer.

Not run: nothing was left out. The mutants, bench, coverage, gatesim and equivalence
checks ran on the unchanged RTL and passed.
