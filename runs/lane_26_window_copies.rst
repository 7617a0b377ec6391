Lane run 26: copies of the window index, to the global route
=============================================================

Lane run 25 lost 316 ps between its tree and its global route, worst on a path from the
aligner's window index through the granule map's slot lookup. The RTL of 1ee22ab gave the
slot lookup and the ownership unit copies of the window context and index of their own,
held inverted so that Yosys would not merge them with the originals. We built it with
``make lane-groute`` on eight threads to placement and ten after it.

.. code-block:: text

    1_synth: 62268 cells
    2_floorplan: starting utilization 53.15% (cells 10902 um2 over 20512 um2 free)
    4_place: worst setup slack -49.5 ps, TNS -23214.1 ps, worst hold slack -9.1 ps
    4_place: 64328 cells, SLVT 1.7%
    5_cts SS: worst setup slack -85.5 ps, TNS -44130.1 ps, worst hold slack 14.8 ps
    5_cts FF: worst setup slack 197.9 ps, TNS 0.0 ps, worst hold slack -0.1 ps
    5_cts SS: clock insertion 423.1 ps, skew 118.9 ps over 17549 clock pins
    6_groute_first SS: worst setup slack -556.3 ps, TNS -582655.3 ps, worst hold slack -31.8 ps
    6_groute SS: worst setup slack -760.2 ps, TNS -568571.6 ps, worst hold slack 4.8 ps
    6_groute FF: worst setup slack -357.5 ps, TNS -3755.5 ps, worst hold slack -41.8 ps
    6_groute SS: clock insertion 535.0 ps, skew 205.4 ps over 17549 clock pins
    6_groute: clock slew 353.4 ps at pay_row[6]$_DFFE_PP_/CLK, 27 of 25253 pins over 60 ps

Placement and the tree improved on lane run 25 (-49.5 against -84.2 ps, and TNS -44.1
against -90.6 ns after the tree), but the global route lost 675 ps. The worst path starts
at ``u_aligner.win_ctx_own_n[1]`` and ends at ``u_own_unit.m0_slot_before[2]``. The netlist
holds one register for the two inverted copies, since they are equal to each other, so
that register drove the ownership unit's context selects (x = 110 um, in the channel
west of the ownership column) and the slot lookup's selects (x = 177 to 213 um, east of
it). Two nets of the path carry most of its delay:

.. code-block:: text

    place10440/Y (BUFx5)  12 loads, 95.9 fF, slew 937.9 ps, wire 309.5 ps
    place6750/Y (BUFx6f)   2 loads, 63.7 fF, slew 560.4 ps, wire 188.0 ps

``net10440`` runs from a driver at (208.2, 17.8) um to eleven loads at x = 108 to 113 um and
one at 177 um, all below y = 18 um, that is in the channels between the macro columns. Its
half perimeter is about 115 um, and its 95.9 fF is about 550 um of wire at the platform's
0.17 fF/um, so the global route took it about four times around. Guides summed over 8 um
bins show the channel between the ownership column and payload bank 2 (x = 150 to 182 um)
as the most crowded, with about a third more M2 and M3 guides than the other channels and
the most on M4 and M5. A net between two channels has to climb over a macro column or
leave through the logic band above the macros.

Two causes follow, and the next build mends both. The copies must differ in value to
stay apart (the slot lookup now takes a Gray-coded index, and its context select stays on
the original register), and the placement does not see the detours that the global route
takes. Lane run 27 builds the mended RTL twice from one checkout, with the stock
placement and with routability-driven placement that reads the global route's layer
adjustments.

A trial with keep set on the copies' cells in the synthesis script did not keep them
apart either: the register names in the netlist showed one flop for each bit. Its
detailed route, ECO, views and sign-off were not run.
