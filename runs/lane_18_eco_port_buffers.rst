Lane run 18: port buffers ahead of the delay cells, and an ECO that sees its new wires
======================================================================================

Lane sign-off 06 failed on setup (-9.4 ps at SS, every path from ``pay_pair`` into the
enable of a gate copy in ``u_aligner``) and on ten scan-enable pins over the slew limit at
FF, and top sign-off 04 found that 545 of the lane's 548 data inputs met an HB4xp67 delay
cell as their first cell. Behind the top's 640 ps edge that cell took 272 ps at SS
instead of 138.6 ps, and the lane's views, written at an ideal input transition, did not
show it. This run changes only the ECO and the views. Its floorplan, placement, tree and
route are lane run 17's (their content stamps were unchanged), and the stages ran with
``taskset -c 8-14 make lane-eco lane-eco-vt lane-final lane-final-views``. Timing rests on
the abstract SRAM models and is an estimate.

Changes
-------

- Port buffers. A delay cell no longer counts as a port buffer, so every input that meets
  one gets the RVT BUFx2 of the port budgets ahead of it: 549 ports. The buffer stands at
  its loads' centre, beside the delay cell, because the inputs share 34 um of the pin
  edge. The stage stops if any input still meets a delay cell first (seen to fail on lane
  run 17's route: 545 ports).
- Parasitics. Lane run 17's repair read the extraction of the old route, which holds no
  wire for a new or changed net, so it saw those nets without wires: +3.2 ps there, and
  -37.1 ps once routed. Placement estimates are now made first and the extraction read
  over them, so that every new or changed net keeps an estimate. Setup is repaired with
  15 ps to spare (``LANE_ECO_SETUP_MARGIN``, 3 ps before).
- Slew. The ECO judges slew against 280 ps, 88% of the Liberty's 320 ps
  (``LANE_ECO_MAX_SLEW``), and splits every net that mostly feeds clock-gate enables into
  drivers of at most 32 loads at their loads' centre (``LANE_ECO_ENABLE_FANOUT``). 19 nets
  took 56 buffers, among them the granule map's scan enable (``load_slew11263``, 69
  loads).
- Global route. Run incrementally against every kept route, the global routes of the
  1,236 changed nets had not ended after 15 minutes (buffers at the pins) and 70 minutes
  (buffers beside the delay cells), both in the maze router, and were stopped. The stage
  now routes globally only the nets without wires, and every other net keeps the guides of
  the lane's own global route. The ECO is judged on the extraction with placement
  estimates on its new nets, before the whole route.
- Views. The slow view is written at a 150 ps input transition on every input but the
  clock (``LANE_VIEW_INPUT_TRANSITION``), the edge that the top must deliver at every lane
  input at SS. The typical and fast views stay at an ideal transition.

.. code-block:: text

    9_eco_routed SS: worst setup slack -23.2 ps, TNS -1179.9 ps, worst hold slack 20.7 ps
    9_eco: 292 pins over the slew limit on 30 nets
    9_eco: 549 ports buffered
    9_eco: 19 enable nets over 32 loads, split by 56 buffers
    9_eco: 22 buffers for slew on routed wires
    9_eco_estimated SS: worst setup slack 15.1 ps, TNS 0.0 ps, worst hold slack 20.7 ps
    9_eco_estimated FF: worst setup slack 190.1 ps, TNS 0.0 ps, worst hold slack 5.1 ps
    9_eco_estimated: 0 pins over 320 ps of slew
    9_eco: worst input hold slack at FF 15.8 ps from out_grant

The paths of ``pay_pair``
-------------------------

On lane run 17's final views the worst path launched at 318.9 ps (six delay buffers of the
leaf balance ahead of ``pay_pair``'s leaf) and was captured by
``u_aligner.u_beat_gate.u_icg_clone1`` at 259.2 ps (four delay buffers). Its data took
777 ps, of which about 120 ps were wire: the net leaves ``pay_pair`` (160.8, 21.3) through
four buffers of its tree, climbs to the enable logic at y = 67 to 79 um (56.6 ps of wire,
173.8 ps of slew into ``_44654_``), drops to ``_44825_`` and ``_44832_`` at y = 31 um, whose
other inputs lie there, rises again to ``_44838_`` at (123.7, 94.8) and crosses 85 um to
the gate copies at x = 35 um. The same tail carries the paths of ``u_own_unit.m0_mask``,
which were the worst on run 17's extraction. Moving the gate copies' clock earlier would
undo the balance, and the route's loss came from new nets that the repair had seen without
wires, so no register copy was made: the repair with wires on its new nets and 15 ps of
margin left ``pay_pair``'s worst path at +23.1 ps in run 18a's final database and +15.2 ps
in run 18b's.

Route and threshold-voltage round
---------------------------------

In run 18a the whole route from the guides reached no marker after its sixth pass (22,384,
3,221, 2,420, 61, 4, 4 and 0) in 53 minutes at 22 GB, and lost 16 ps against the ECO's
estimate. The threshold-voltage round won it back:

.. code-block:: text

    9_eco_vt_routed SS: worst setup slack -1.2 ps, TNS -1.2 ps, worst hold slack 19.6 ps
    9_eco_vt: setup round 1, 130 cells faster
    9_eco_vt_setup SS: worst setup slack 15.0 ps, TNS 0.0 ps, worst hold slack 19.6 ps
    8_final FF: worst setup slack 188.6 ps, TNS 0.0 ps, worst hold slack 4.6 ps
    8_final SS: clock insertion 350.0 ps, skew 45.7 ps over 14939 clock pins
    8_final: 57364 cells, SLVT 11.7%

Views
-----

The first cell behind ``trie_data[5]`` is now the port buffer, and the slow view carries
the 150 ps edge (run 18a):

.. list-table::
   :header-rows: 1

   * - ``trie_data[5]`` in the view
     - lane run 17
     - lane run 18a
   * - setup at SS
     - -92.6 ps
     - -27.9 ps
   * - hold at SS
     - 126.7 ps
     - 63.5 ps
   * - setup at FF
     - -89.1 ps
     - -73.5 ps
   * - hold at FF
     - 106.2 ps
     - 91.0 ps

Lane sign-off 07
----------------

``signoff run signoff/frag_lane.toml --out build/signoff/frag_lane_07 -j 8`` on run 18a
(27 minutes, beside the next route):

.. code-block:: text

    figures: ... cell_area_um2=10226 wire_length_um=5.9051e+05 power_mw=64.813 period_ns=0.889
      setup_slack_ns=0.01236 hold_slack_ns=0.004602 timed_endpoints=65342
    SIGNOFF FAIL frag_lane (not signed off): 26 passed; failed: slack; open: electrical,
      record; not applicable: frozen, antenna, rebuilt, levels, faults

Slack fails only on its pending row, under which nothing fails any more. Electrical fails
on one net. ``net11284`` (``wire11290``, a BUFx24 at (114.6, 87.3)) feeds the scan enable
of the window gate's copies, and the ECO buffered its far loads at their centre (37.9,
36.9), which left 127 um of wire on the new buffer's input:

.. code-block:: text

    fail slew/func/FF: 4 pins over; worst slew_buffer_2015200/A 0.3524 ns (at most 0.32),
      u_aligner.u_window_gate.u_icg_clone17/SE 0.3333 ns (at most 0.32)

The ECO's estimate of that net read under 280 ps. Such a buffer now stands halfway between
the driver and its loads' centre, and the stages ran once more from the ECO (lane run 18b,
everything else unchanged). Its whole route also reached no marker after six passes
(22,859, 3,365, 2,524, 62, 6, 6 and 0, 56 minutes), but lost 36 ps against the same
estimate, and the threshold-voltage round gave 505 cells a faster flavour to bring it back:

.. code-block:: text

    9_eco_vt_routed SS: worst setup slack -20.7 ps, TNS -248.5 ps, worst hold slack 20.3 ps
    9_eco_vt: setup round 1, 502 cells faster
    8_final SS: worst setup slack 7.6 ps, TNS 0.0 ps, worst hold slack 20.3 ps
    8_final FF: worst setup slack 183.2 ps, TNS 0.0 ps, worst hold slack 5.0 ps
    8_final: 57364 cells, SLVT 12.4%

No pin is over 320 ps at any corner (the worst, ``out_data[510]``, reads 315.1 ps at SS),
and ``pay_pair``'s worst path reads +15.2 ps. Its slow view gives ``trie_data[5]`` -31.3 ps
of setup and 66.9 ps of hold at SS (-75.6 and 93.2 ps at FF).

Lane sign-off 08
----------------

``signoff run signoff/frag_lane.toml --out build/signoff/frag_lane_08 -j 8`` on run 18b (22
minutes):

.. code-block:: text

    figures: ... cell_area_um2=10226 wire_length_um=5.907e+05 power_mw=64.869 period_ns=0.889
      setup_slack_ns=-0.000693 hold_slack_ns=0.005001 timed_endpoints=65342
    SIGNOFF FAIL frag_lane (not signed off): 26 passed; failed: electrical; open: slack,
      record; not applicable: frozen, antenna, rebuilt, levels, faults
    fail setup/func/SS: -0.000693 ns (at least 0), scan_in[0] to u_input.fifo_entry[2407]$_DFF_P_/SI;
      1 of 32080 endpoints miss, by 0.000693 ns in all

Electrical fails only on its pending row: no pin is over the slew or capacitance limit at
any corner in either mode (worst slew 303.5 ps at SS, ``_45551_/Y``). Setup misses by
0.7 ps on one endpoint, in func mode only: the path from ``scan_in[0]`` (489 ps of input
delay) runs through 15.1 fF of port wire to its new port buffer (55.4 ps), then through the
HB4xp67 that hold repair put there for shift, which drives 11.9 fF to the first register of
the chain (151.0 ps). In run 18a the same path had 12.4 ps to spare, so the miss is the
spread between the two whole routes. Every other check passes: routing (0 markers, 0
shorts, 0 opens of 58,813 nets), LVS, the DRC deck, clocks (port registers within 13.5 ps
of the mean, clock slew 33.0 ps at TT), hold (+5.0 ps at FF) and IR (VDD 0.56%, VSS
0.58%, estimates). Run 18b's final views were copied to ``lane_final_18``, in place of run
18a's, since they are what the committed scripts build.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 17, sign-off 06
     - run 18a, sign-off 07
     - run 18b, sign-off 08
   * - setup at SS
     - -9.4 ps, 26 endpoints, TNS -0.144 ns
     - +12.4 ps
     - -0.7 ps, 1 endpoint (``scan_in[0]``)
   * - hold at FF
     - +4.1 ps
     - +4.6 ps
     - +5.0 ps
   * - slew pins over 320 ps (SS, TT, FF)
     - 0, 0, 10
     - 3, 3, 4
     - 0, 0, 0
   * - inputs whose first cell is a delay cell
     - 545
     - 0
     - 0
   * - router markers (passes)
     - 0 (6)
     - 0 (6)
     - 0 (6)
   * - cells, design area
     - 56,741, 20,096 um2
     - 57,364, 20,155 um2
     - 57,364, 20,155 um2
   * - SLVT share (flow)
     - 11.5%
     - 11.7%
     - 12.4%
   * - clock insertion and skew at SS (flow)
     - 349.1 ps, 45.0 ps
     - 350.0 ps, 45.7 ps
     - 348.7 ps, 44.4 ps
   * - IR drop (VDD, VSS)
     - 0.56%, 0.58%
     - 0.56%, 0.57%
     - 0.56%, 0.58%

Not run or left open:

- Setup at SS in func misses by 0.7 ps on ``scan_in[0]``. A port buffer at the pin, or a
  smaller delay cell on that path, would need another ECO and whole route, which did not
  fit this round.
- The two whole routes from one ECO differed by 20 ps at their worst path (16 and 36 ps of
  loss against the ECO's estimate), more than the 15 ps of margin.
- The ECO's global route sees no usage of the kept routes, so its guides for the new nets
  ignore congestion. Both whole routes still reached no marker.
