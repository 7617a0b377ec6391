Lane run 17: a clean route below the ingress pins, and the ECO routed whole
==========================================================================

Lane run 15 left 66 router markers below the ingress pins, where 195 hold buffers packed
the cells to 94%, and one M4 spacing marker at the abutted ownership macros. Its ECO
repaired timing but could not route against the wires that it kept (lane run 16). This
run took the lane from its floorplan to its final views with the changes below (commits
237560c, 8a37f3e and 3d23914), on eight threads with the settings of ``flow/frag_lane.mk``
and ``flow/frag_lane_back.mk``, and the final views were copied to ``lane_final_17``. Timing rests on the abstract SRAM
models and is an estimate.

Changes
-------

- The ownership stack keeps a gap of 0.5 um (0.48 um once snapped to the tracks) between
  its macros, so that the upper macro's lowest pin no longer sits 48 nm above the lower
  macro's M4 obstruction. The pins of the floorplan are identical to run 15's (all 1,141
  checked).
- Hold repair may use the HB1xp67 to HB4xp67 delay cells, which the platform bars with
  every other ``*xp*`` cell. On run 15's tree, with its hold buffers removed, repair took
  5,719 BUFx2 (417 um2) or 2,662 HB4xp67 (272 um2) to the same slack.
- Hold buffers in the ingress region are legalized with two free sites on either side.
- The leaf balance of the tree put its delay buffers ahead of a driver that also fed other
  clock buffers, so that the leaves below it were delayed twice. In the first tree of this
  run one such branch reached 437.4 ps against 372.9 ps elsewhere, and setup fell to
  -43.7 ps after the tree (TNS -4.9 ns). That run was stopped in its route. Such a driver
  now gets its delay buffers between itself and its own registers.

.. code-block:: text

    leaf balance round 1: target 317.1 ps, 14939 registers from 209.3 to 349.2 ps, 2682 delay buffers, 1 of them between a branching driver and its registers
    [INFO RSZ-0032] Inserted 2991 hold buffers.
    ingress region: 609 hold buffers padded by 2 sites
    5_cts SS: clock insertion 348.0 ps, skew 37.7 ps over 14939 clock pins
    6_groute SS: worst setup slack 0.1 ps, TNS 0.0 ps, worst hold slack 22.2 ps
    6_groute FF: worst setup slack 194.8 ps, TNS 0.0 ps, worst hold slack 5.1 ps

The lane's own route (nine passes at most) reached no marker after its sixth pass, where
run 15 stopped at 66:

.. code-block:: text

    pass       0       1      2      3     4    5    6
    run 15     22461   4394   3996   535   303  190  181   (66 after the ninth)
    run 17     22830   3374   2478   56    4    4    0

ECO
---

On the extracted route the ECO found the same kinds of misses as in run 15, smaller:

.. code-block:: text

    9_eco_routed SS: worst setup slack -23.2 ps, TNS -1179.9 ps, worst hold slack 20.7 ps
    9_eco_routed FF: worst setup slack 184.0 ps, TNS 0.0 ps, worst hold slack 4.2 ps
    9_eco: 130 pins over the slew limit on 9 nets
    9_eco: 4 ports buffered
    9_eco: 9 buffers for slew on routed wires
    9_eco_repaired SS: worst setup slack 3.2 ps, TNS 0.0 ps, worst hold slack 20.7 ps
    9_eco_repaired FF: worst setup slack 184.0 ps, TNS 0.0 ps, worst hold slack 5.1 ps
    9_eco: 27 cells new, resized or moved, 22 swapped in place, 52 nets routed again

Routed around every kept wire, with the access-point catalog cleared, the ECO's route
first stopped on a pin without an access point (DRT-1231, the SI pin of
``u_merge.g_bank[0].last_q[44]``, whose neighbours were the same as in the lane's own
route). Its retry, with 230 nets around the pin cleared, went through pin access, but each
pass walked the whole lane for 13 minutes, and the markers stalled at 919 from the fourth
pass to the twentieth (464 shorts, 260 end-of-line keep-out, 90 spacing), between the
ECO's nets and kept wires that the router did not rip up. That route was discarded. The
stage now clears every signal wire and routes the lane again from the guides of the ECO's
global route.

The whole route from the guides reached no marker after its sixth pass (22,575, 3,408,
2,380, 73, 3, 3 and 0) in 40 minutes on eight threads, at 22 GB. It did not keep the ECO's
timing, though:

.. code-block:: text

    8_final SS: worst setup slack -37.1 ps, TNS -2431.2 ps, worst hold slack 21.0 ps
    8_final FF: worst setup slack 179.4 ps, TNS 0.0 ps, worst hold slack 5.1 ps

Every failing path starts at one register, ``pay_pair``, whose leaf is clocked at 318 ps
behind six delay buffers, and ends on the enable of a gate copy in ``u_aligner``
(``u_beat_gate`` and ``u_spare_gate``), clocked at 249 ps. The data path itself is about
710 ps through two buffer trees of fanout 47 and 18.

Threshold-voltage round
-----------------------

A last stage (``9_eco_vt``) changes flavours only, so every wire stays. It gives the gates
on failing setup paths a faster flavour, then slows the delay buffers ahead of the gate
copies that those paths end on, one flavour a round, keeping a round only while setup
improves and hold stays positive, and last slows gates with setup slack to spare on hold
paths. A first version swapped gates to RVT, for which the lane reads no timing view
except buffers, inverters and registers: the session then read -862.7 ps of setup, so the
lane's gates now stop at LVT.

.. code-block:: text

    9_eco_vt: setup round 1, 132 cells faster
    9_eco_vt_setup SS: worst setup slack -21.1 ps, TNS -432.2 ps, worst hold slack 21.0 ps
    9_eco_vt: gate round 1, 106 delay buffers slower, setup -9.4 ps, hold 2.6 ps
    9_eco_vt: gate round 2 undone, setup 2.6 ps, hold -4.6 ps
    9_eco_vt: 21 cells slower for hold
    8_final SS: worst setup slack -9.4 ps, TNS -137.7 ps, worst hold slack 18.1 ps
    8_final FF: worst setup slack 179.4 ps, TNS 0.0 ps, worst hold slack 4.1 ps
    8_final SS: clock insertion 349.1 ps, skew 45.0 ps over 14939 clock pins

A second round on the gates' delay buffers would close setup (+2.6 ps) but break hold at
FF (-4.6 ps) on the registers behind those gates, whose failing hold paths have no gate
to slow.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lane run 15
     - lane run 17
   * - clock insertion and skew at SS after the tree
     - 381.1 ps, 60.5 ps
     - 348.0 ps, 37.7 ps
   * - hold buffers after the tree
     - 6,451 BUFx2
     - 2,991 HB delay cells
   * - router markers (own route, ECO's route)
     - 66, not routed
     - 0, 0
   * - setup at SS, final (flow)
     - -32.2 ps, TNS -1,728.2 ps
     - -9.4 ps, TNS -137.7 ps
   * - hold at FF, final (flow)
     - -1.1 ps
     - +4.1 ps
   * - design area (macros included)
     - 20,339 um2
     - 20,096 um2
   * - SLVT share (flow)
     - 11.35%
     - 11.5%

What was not run or is left open:

- The setup of ``pay_pair``'s paths needs either a buffer on its hold-bound paths or an
  earlier clock for ``pay_pair`` (its leaf has six delay buffers), and so a route.
- Lane sign-off 05 on the route before the threshold-voltage round found ten scan-enable
  pins of the granule map's gate copies over the slew limit at FF (up to 329.8 ps, on a
  BUFx24 net of 69 loads and 35 fF of wire), which the route from the guides left longer
  than the ECO's extraction had seen. Only buffering and a route can mend it.
- The clock tree stays at 349 ps of insertion, against the specification's 150 ps.
