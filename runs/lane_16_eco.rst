Lane run 16: the ECO routed, but against no held wire
=====================================================

Lane run 15 routed the lane to 66 router markers and left setup (-32.2 ps at SS), hold
(-1.1 ps at FF), data slew and seven unbuffered ports to the ECO, whose incremental route
stopped on DRT-1231. This run took the ECO through its route on the database of run 15
(``7_route.odb``, commit 53eb385) and wrote the final views from it (commit 7934b8e,
copied to ``lane_final_16``). Timing and the electrical checks are repaired, but the
route's new wires short to the wires that it held, so the final stage goes back to
``7_route`` until the ECO routes against them. The ECO stages run on four threads
(``LANE_ECO_THREADS``), and the repair gave exactly the figures of the eight-thread run.

Repair
------

The repair is the one of run 15 (port buffers, ``repair_design``, setup and hold repair
with the routed cells locked), with one addition. ``repair_design`` judged every net by
its estimate (EST-0027, no estimated parasitics) and found four slew violations, while the
extracted lane had 90 pins over the 320 ps limit. All but three of them are the SE pins of
the input buffer's gate copies, where one BUFx24 drives 53 SE pins over 38 fF of wire and
the far pins see 408 ps.

.. code-block:: text

    u_input.g_entry[0].u_gate.u_icg_clone26/SE  320.00  408.86  -88.86 (VIOLATED)
    9_eco: 90 pins over the slew limit on 4 nets
    9_eco: 4 buffers for slew on routed wires
    9_eco_repaired SS: worst setup slack 3.4 ps, TNS 0.0 ps, worst hold slack 23.2 ps
    9_eco_repaired FF: worst setup slack 196.8 ps, TNS 0.0 ps, worst hold slack 5.0 ps
    9_eco: 62 cells new, resized or moved, 55 swapped in place, 125 nets routed again

The ECO now reads the slew violators on the extracted wires before any change. A net whose
driver is over the limit gets a buffer at the driver, and otherwise the loads over the
limit get a BUFx12f of their own at their centre. Sign-off found no slew, capacitance or
port-buffer failure on the result.

The markers below the ingress pins
----------------------------------

The 66 markers of run 15 lie in x 76 to 81 um, y 119 to 123.5 um, but one. The 22.5 um2
box there holds 253 cells at 94% of its area: 195 hold buffers of the ingress inputs (the
tree stage puts one on every ``in_*`` input, and they are legalized at their pins), 22
leaf balance buffers, 20 input registers and two leaf clock buffers. The partial blockage
of global placement held the logic there to 29 to 38%, but these buffers came afterwards.
Just west of the spot the M5 supply pair (VSS at x 76.92 um, VDD at 77.11 um) drops a via
stack onto every rail, and the VDD short to ``net17784`` is on the M3 pad of that stack
(77.13, 121.21 um). Neither blockage nor the south margin reaches the spot. The cause is
the density of hold buffers at the pins, which the ECO cannot move.

The one other marker is the M4 spacing at (138.05, 43.13 um). The two ownership macros
abut (bank 1 at y 43.104 um on bank 0), and the lowest pin of bank 1 (``rd_out[0]`` at
y 43.152 um) lies 48 nm above bank 0's full-height M4 obstruction, so no route reaches it
without the marker. It needs a gap between the stacked macros at the floorplan.

Router memory, access points and the held wires
-----------------------------------------------

Read whole, the routed lane took the router to 14.6 GB by a tenth of its first ECO pass
on four threads, against the 14 GB that a lane run may take, and that attempt was stopped
(the lane's own route peaked at 22.6 GB on eight). Allocator settings (two arenas, large
blocks mapped) held 11.6 GB at the same point but made pin access four times slower, and
were dropped. The route stage now:

- routes again every net named in a marker of ``7_route_drc.rpt`` and the nets of every
  cell within 2 um of one (1,080 nets), besides the ECO's 125;
- holds every other wired net (61,296) as a special net for the route, without guides
  (with them the router stopped on DRT-0218), and puts each wire back afterwards from a
  copy kept as the net's global wire;
- clears the access-point catalog, since the router finished its passes and then crashed
  writing access points back (``dbITerm::setAccessPoint`` in
  ``io::Writer::updateDbAccessPoints``) while the routed lane's points stood beside ECO
  cells without any.

DRT-1231 did not come back once the catalog was cleared, so neither the retry around the
pin nor the full reroute from the guides was needed.

.. code-block:: text

    9_eco_route: 1080 nets around the routed lane's markers routed again
    9_eco_route: 61296 routed nets held
    9_eco_route: access points of 117 masters in 6 patterns cleared
    [INFO DRT-0199]   Number of violations = 354.
    [INFO DRT-0267] cpu time = 00:46:08, elapsed time = 00:12:39, memory = 11784.16 (MB), peak = 12538.01 (MB)
    9_eco_route: 61296 held nets put back, 61296 of them changed by the router
    [INFO ANT-0002] Found 0 net violations.

The passes left 354, 72, 72, 2 and 1 markers, the last to the twentieth pass, in 17
minutes. Every held wire came back identical to ``7_route`` (a word-by-word comparison of
the wire data of 61,381 nets), and sign-off found no open net.

The router did not check its new wires against the held ones, though. Sign-off 04 found
9,052 routing shorts and 100 LVS shorts on the final views. The ones we traced pair a
rerouted net with a held one, for example ``_00008_``, whose VIA23 at (71.865,
110.349 um) sits on the M3 wire of the held ``net457``. A second route with the held nets
typed as supply nets (the router did report the VDD short of run 15) gave the same 354
markers after its first pass and was stopped. The holding therefore saves memory but gives no valid route, and the
final stage stays on ``7_route`` (``LANE_ROUTED_SOURCE``). The next step is to hold the
wires as special wires (``dbSWire``), which the router reads like the supply straps.

Results
-------

.. code-block:: text

    8_final SS: worst setup slack -9.7 ps, TNS -33.0 ps, worst hold slack 23.0 ps
    8_final FF: worst setup slack 191.3 ps, TNS 0.0 ps, worst hold slack 2.3 ps
    8_final SS: clock insertion 378.2 ps, skew 63.6 ps over 14939 clock pins

.. list-table::
   :header-rows: 1

   * - figure
     - lane run 15
     - lane run 16 (``lane_final_16``)
   * - setup at SS (flow and sign-off)
     - -32.2 ps, TNS -1,728.2 ps
     - -9.7 ps, TNS -33.0 ps (11 endpoints)
   * - hold at FF
     - -1.1 ps
     - +2.3 ps
   * - data pins over 320 ps, ports without a buffer (sign-off)
     - 76 at SS, 7
     - 0, 0
   * - router markers (flow)
     - 66 (16 shorts)
     - 1, but the router did not see the held wires
   * - routing shorts, LVS shorts, deck markers (sign-off)
     - 16, 13, 0
     - 9,052, 100, 182
   * - register clock arrival at SS (flow)
     - 315.0 to 376.0 ps (skew 61.0 ps)
     - 314.5 to 378.2 ps (skew 63.6 ps)
   * - design area (macros included)
     - 20,339 um2
     - 20,344 um2
   * - router peak memory
     - 22.6 GB (own route, eight threads)
     - 12.5 GB (ECO route, four threads)

The worst setup path (``u_aligner.win_ctx[2]`` to ``u_aligner.carry_mask[3][2]``) runs
through ``rebuffer12253``, a buffer of the ECO's own setup repair. The repair priced the
nets that it made without wire (EST-0027), so their routed wires cost the 13 ps between
the repair's +3.4 ps and the extracted -9.7 ps.

Abstract
--------

``lane_final_16/frag_lane.lef`` was compared with the abstract that the top is placed
against (``lane_views_place/frag_lane.lef``): the SIZE and ORIGIN lines, all 1,141 PIN
sections and the OBS section are identical. Against the abstract of run 15 it differs only
in the RVTN and RVTP implant obstructions (0, 1.057 to 225, 126.9 um), which are back with
the RVT port buffers. The SS view's clock tree path is 260.9 to 334.4 ps (rise) and 277.2
to 349.0 ps (fall), against 260.6 to 332.4 ps and 275.1 to 346.9 ps in run 15. The Liberty
views rest on the extraction of the shorted layout, and the GDS of ``lane_final_16`` is not
fit for the top's DRC or LVS.

What was not run
----------------

- No route of the ECO that checks against the held wires, and no second ECO round for the
  remaining -9.7 ps.
- The full reroute from the guides was not run, since the whole lane does not fit in the
  memory share.
- The hold buffers at the ingress pins and the abutted ownership macros stay as placed.
