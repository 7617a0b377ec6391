Lane run 19: a faster delay cell where hold allows it
=====================================================

Lane sign-off 08 (lane run 18b) failed only on setup, by 0.7 ps at SS in ``func`` on one
endpoint: ``scan_in[0]`` to ``u_input.fifo_entry[2407]$_DFF_P_/SI``. The path runs through
the port buffer (RVT BUFx2, 55.4 ps) and an HB4xp67 that hold repair had put on the chain's
first register (151.0 ps driving 11.9 fF). The threshold-voltage round changed neither
cell: port buffers keep RVT, and delay cells were left out altogether. This run changes
only that round. Its floorplan, placement, tree, ECO and route are lane run 18b's (their
content stamps were unchanged), and the stages ran with ``taskset -c 8-14 make lane-eco-vt
lane-final lane-final-views`` at commit c4fb341. Timing rests on the abstract SRAM models
and is an estimate.

Diagnosis
---------

On run 18b's final database, with the flow's constraints and extraction, the path read:

.. code-block:: text

    setup SS   scan_in[0] 860.9 -> port_buffer_eco_40114976/Y 916.3 -> hold14559/Y (HB4xp67_L) 1067.3
               -> fifo_entry[2407]/SI 1080.5, required 1088.1, slack +7.6 ps (flow), -0.7 ps (sign-off)
    hold FF    same path, slack +83.1 ps

Both modes give ``scan_in`` the same minimum input delay (0), so the shift mode's hold
slack on the path is the same. The delay cell is there for a hold margin that the path
no longer needs: the port buffer added in run 18 lies ahead of it.

Change
------

In the setup round of the threshold-voltage stage, a hold delay cell on a failing setup
path now takes the next faster flavour when its worst hold slack over both corners is at
least 40 ps (``LANE_ECO_VT_DELAY_HOLD_KEEP``). The hold slacks are read once every path of
the round has been read: read inside the path loop, they invalidated the paths and
OpenROAD stopped with a segmentation fault in ``PathExpanded::expand`` (first attempt of
this run).

.. code-block:: text

    9_eco_vt_routed SS: worst setup slack -20.7 ps, TNS -248.5 ps, worst hold slack 20.3 ps
    9_eco_vt: setup round 1, 503 cells faster     (run 18b: 502)
    9_eco_vt: setup round 2, 3 cells faster
    9_eco_vt: hold round 1, 0 cells slower
    8_final SS: worst setup slack 15.2 ps, TNS 0.0 ps, worst hold slack 20.3 ps
    8_final FF: worst setup slack 191.9 ps, TNS 0.0 ps, worst hold slack 5.0 ps
    8_final SS: clock insertion 348.7 ps, skew 44.4 ps over 14939 clock pins
    8_final: 57364 cells, SLVT 12.4%

The views were written again, one corner a session, and copied to ``lane_final_19`` for
the top.

Lane sign-off 09
----------------

``signoff run signoff/frag_lane.toml --out build/signoff/frag_lane_09 -j 7`` (15 minutes):

.. code-block:: text

    figures: ... cell_area_um2=10226 wire_length_um=5.907e+05 power_mw=64.869 period_ns=0.889
      setup_slack_ns=0.0152 hold_slack_ns=0.005001 timed_endpoints=65342
    SIGNOFF FAIL frag_lane (not signed off): 27 passed; failed: slack; open: record;
      not applicable: frozen, antenna, rebuilt, levels, faults
    fail pending/*: nothing fails under the pending row frag_lane:slack: remove the row

Every check passes. Slack fails only because its pending row no longer covers a miss:
setup is +15.2 ps at SS (``pay_pair`` to a gate copy's enable in ``u_aligner``), hold
+5.0 ps at FF, in both modes. Clock-pin slew is 33.0 ps at TT, port registers lie within
13.5 ps of the mean, no pin is over the slew or capacitance limit, and IR drop is 0.56% on
VDD and 0.58% on VSS (estimates). The lane's slack and record pending rows were removed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 18b, sign-off 08
     - run 19, sign-off 09
   * - setup at SS (func)
     - -0.7 ps, 1 endpoint (``scan_in[0]``)
     - +15.2 ps
   * - hold at FF
     - +5.0 ps
     - +5.0 ps
   * - slew pins over 320 ps (SS, TT, FF)
     - 0, 0, 0
     - 0, 0, 0
   * - cells, SLVT share (flow)
     - 57,364, 12.4%
     - 57,364, 12.4%
   * - clock insertion and skew at SS (flow)
     - 348.7 ps, 44.4 ps
     - 348.7 ps, 44.4 ps
   * - power (TT, workload)
     - 64.869 mW
     - 64.869 mW

Lane sign-off 10
----------------

With the two rows gone, the whole run was made again with ``--record`` at commit c4fb341
(``signoff run signoff/frag_lane.toml --out build/signoff/frag_lane_10 -j 7 --record``, on
run 19's build, 16 minutes), and it wrote the lane's 16 figures to ``runs/signoff.csv``:

.. code-block:: text

    figures: bench_lane_beats_per_cycle=0.8318 bench_cycles=3174 synth_cells=48189
      die_area_um2=28552 core_area_um2=27793 cell_area_um2=10226 wire_length_um=5.907e+05
      power_mw=64.869 period_ns=0.889 setup_slack_ns=0.0152 hold_slack_ns=0.005001
      timed_endpoints=65342 exceptions=8 excepted_endpoints=8 max_delays_ns=0.444
    SIGNOFF PASS frag_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
      faults, record

This is the lane's first passing whole run. Not applicable, as the command reports them:
frozen (the configuration freezes nothing), antenna (the kit has no antenna rules),
rebuilt (no rebuilt view is listed), levels (the lane holds no hardened block), faults (no
project fault is listed) and record (the figures were written, not compared). The DRC
deck ran on 60 of the die's 299 windows, as the command samples them; its markers lie
in rules that stock blocks break too. Power, IR drop and every path that touches an SRAM
rest on the abstract SRAM models and are estimates.
