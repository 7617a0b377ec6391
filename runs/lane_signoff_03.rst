Lane sign-off 03: whole run on lane run 15
==========================================

The whole sign-off run (``make lane-signoff``, eight jobs, 17 minutes) took the final
views of lane run 15 (commit 53eb385): the new tree and the lower density below the
ingress pins, detail-routed with 66 router violations left, and no ECO.

.. code-block:: text

    figures: bench_lane_beats_per_cycle=0.8318 synth_cells=48189 cell_area_um2=10411
      wire_length_um=6.0223e+05 power_mw=67.112 period_ns=0.889 setup_slack_ns=-0.032173
      hold_slack_ns=-0.001074 timed_endpoints=65338
    SIGNOFF FAIL frag_lane (not signed off): 22 passed; failed: drc, clocks; open: routing,
      lvs, slack, electrical, record

The clock-pin slew and the DRC deck now pass. Both checks fail only on pending rows under
which nothing fails any more (``frag_lane:clocks`` and the six ``frag_lane:drc:rule/*``
rows), and those rows should be removed.

.. list-table::
   :header-rows: 1

   * - check
     - sign-off 02
     - sign-off 03
   * - clocks: clock-pin slew at TT
     - 129.7 ps, 1,967 of 14,931 pins over 60 ps
     - 34.7 ps, none over
   * - clocks: port registers from the mean at SS
     - 35.1 ps (mean 221.2 ps)
     - 22.0 ps (mean 305.0 ps)
   * - drc
     - 42 markers in six rules, in the ingress hot spot
     - passes (258 rules)
   * - lvs
     - 53 shorts, one joining VDD and VSS
     - 13 shorts, one of them to VDD (``VDD`` to ``net17784``)
   * - routing
     - 1,473 router violations, 353 shorts
     - 66 markers in 16 rule items, 16 of them shorts, all at x 76 to 81 um, y 119 to
       123 um but one M4 spacing marker at the ownership macro (138.05, 43.13 um)
   * - slack: setup at SS
     - -24.0 ps, 128 endpoints, TNS -0.853 ns
     - -32.2 ps, 202 of 32,078 endpoints, TNS -1.728 ns (``u_own_unit.m1_valid`` to
       ``u_aligner.u_spare_gate.u_icg_clone5/ENA``)
   * - slack: hold at FF
     - -7.1 ps, 33 endpoints (``trie_data[18]``)
     - -1.1 ps, 1 endpoint in ``func`` and ``shift`` (``u_merge.g_bank[3].last_q[92]`` to
       the payload macro's ``wd_in[92]``)
   * - electrical: data slew at SS
     - 74 pins over 320 ps (387.7 ps)
     - 76 pins over (389.5 ps, the SE pins of the input buffer's gate copies); 56 at TT,
       69 at FF
   * - electrical: ports without a buffer
     - 81
     - 7 (``rst_n``, ``scan_in[4]``, ``scan_out[0]`` to ``scan_out[2]`` and 2 more)
   * - record
     - no row in ``runs/signoff.csv``
     - no row (a failing run is not recorded)

Causes
------

- Routing and LVS: what is left of the ingress hot spot, which lane run 15 shrank from
  15 x 8 um to about 4 x 3 um.
- Slack, data slew and port buffers: the ECO that repairs them (``make lane-eco``) stopped
  in its route on DRT-1231, so the routed lane stands as the router left it. On its own
  extraction the ECO's repair reached +3.4 ps setup and +5.0 ps hold before its route.
- Data slew: every gate copy's SE pin hangs on its RTL gate's scan enable net, so the
  nets of the largest gates (the input buffer's entries) carry 20 or more copies.

What was not run
----------------

The run was not recorded (``--record`` only on a pass). Sign-off's own reports are in
``build/signoff/frag_lane``.
