Lane sign-off 04: whole run on the ECO of lane run 16
=====================================================

The whole sign-off run (``make lane-signoff`` with ``LANE_SIGNOFF_OUT =
build/signoff/frag_lane_04`` and four jobs, 31 minutes) took the final views of lane run
16 (commit 7934b8e, ``LANE_ROUTED_SOURCE = 9_eco``, copied to ``lane_final_16``): the
routed lane of run 15 with the ECO's repair and its route of 1,205 nets against 61,296
held ones.

.. code-block:: text

    figures: bench_lane_beats_per_cycle=0.8318 synth_cells=48189 cell_area_um2=10415
      wire_length_um=6.0212e+05 power_mw=67.053 period_ns=0.889 setup_slack_ns=-0.009712
      hold_slack_ns=0.002266 timed_endpoints=65338
    SIGNOFF FAIL frag_lane (not signed off): 23 passed; failed: drc, electrical; open: routing,
      lvs, slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

Timing and the electrical checks are repaired. The layout checks are much worse than in
sign-off 03, since the ECO's router did not check its new wires against the held ones
(see the record of lane run 16).

.. list-table::
   :header-rows: 1

   * - check
     - sign-off 03
     - sign-off 04
   * - slack: setup at SS
     - -32.2 ps, 202 endpoints, TNS -1.728 ns
     - -9.7 ps, 11 of 32,078 endpoints, TNS -0.033 ns (``u_aligner.win_ctx[2]`` to
       ``u_aligner.carry_mask[3][2]``)
   * - slack: hold at FF
     - -1.1 ps, 1 endpoint
     - +2.3 ps (passes)
   * - electrical
     - 76 data pins over 320 ps at SS, 7 ports without a buffer
     - nothing fails; the check fails only on its pending row, which must be removed
   * - clocks
     - pass (slew 34.7 ps at TT, port registers within 22.0 ps)
     - pass (slew 34.3 ps at TT, skew 56.8 ps, port registers within 20.5 ps, mean
       arrival 305.7 ps at SS)
   * - routing
     - 66 markers, 16 shorts
     - 33 of 37 items fail: 9,052 shorts (M2 3,351, M3 4,634, M4 1,734, M5 575, M6 265) and
       rule markers on M2 to M6 and V2 to V5 (EOL keep-out M2 1,341, M3 777, M4 554; cut
       spacing V3 297); no open net
   * - lvs
     - 13 shorts (one VDD to ``net17784``)
     - 100 shorts, for example ``_00008_`` to ``_00114_`` to ``_00146_`` to ``_00520_``,
       ``in_offset[3]`` to ``in_offset[8]`` and ``_35846_`` to ``out_data[444]`` to
       ``out_data[445]``
   * - drc
     - passes (258 rules)
     - 182 markers in 8 rules: M2.S.6 72, M3.S.6 36, M4.S.2 26, V4.S.1-2-3 22, V5.S.1-2-3 11,
       M5.S.2 10, V1.S.3 3, M6.S.2 2 (on 60 of 299 windows); the examples given lie at
       x 70 to 78 um, y 117 to 125 um
   * - record
     - no row
     - no row (a failing run is not recorded)

The setup failure comes from the ECO's own repair buffers, whose nets the repair priced
without wire. Hold, slew, capacitance, port buffers, clocks, IR, equivalence, bench,
gate-level simulation and mutants pass.

What was not run
----------------

The run was not recorded (``--record`` only on a pass). No sign-off was run on the final
views of ``7_route``, to which ``LANE_ROUTED_SOURCE`` is set back. Sign-off's own reports
are in ``build/signoff/frag_lane_04``.
