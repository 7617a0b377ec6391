Lane run 27: separate copy registers, with and without routability-driven placement
===================================================================================

Lane run 26 showed one register where the RTL had two copies of the window context and
index, and nets that the global route took about four times around. The RTL of d57a96b
keeps the copies apart by value: the ownership unit's copies are inverted and the slot
lookup compares a Gray-coded index, while the slot selects stay on the original context
register. We built it twice from one commit with ``make lane-groute`` on six threads:
27a with the stock placement, and 27b with ``LANE_PLACE_ROUTABILITY=1``, which runs global
placement routability-driven with the global route's layer adjustments. Timing rests on
the abstract SRAM models and is an estimate.

.. list-table::
   :header-rows: 1

   * - stage (SS unless named)
     - lane run 26 (1ee22ab)
     - 27a (d57a96b)
     - 27b (d57a96b, routability)
   * - placement
     - -49.5 ps, -23.2 ns
     - -87.3 ps, -76.1 ns
     - -39.0 ps, -5.2 ns
   * - tree
     - -85.5 ps, -44.1 ns
     - -122.2 ps, -168.0 ns
     - -158.3 ps, -102.2 ns
   * - first global route, before repair
     - -556.3 ps, -582.7 ns
     - -466.3 ps, -510.5 ns
     - -452.9 ps, -401.9 ns
   * - global route
     - -760.2 ps, -568.6 ns
     - -290.3 ps, -342.5 ns
     - -316.3 ps, -465.6 ns
   * - hold at FF, global route
     - -41.8 ps
     - -11.8 ps
     - -7.3 ps
   * - clock insertion after the global route
     - 535.0 ps
     - 466.9 ps
     - 446.6 ps
   * - M2 and M3 usage
     - 59.2%, 54.0%
     - 58.3%, 46.9%
     - 59.7%, 51.3%

Neither build has overflow, and neither is near enough to start a detailed route. The
copies took 470 ps off the global route's worst slack, and routability-driven placement
helped at placement but not after the tree or the global route, so the setting stays off.

The worst path of 27a starts at the original context register (named ``limit_ctx[1]`` in
the netlist) and ends at ``u_own_unit.m0_slot_third_before[3]``. That register selects the
slot fields of the window's context, 8 contexts of 4 slots, and its fan-out tree takes
five buffer levels with two stages of 106.6 and 81.4 ps:

.. code-block:: text

    limit_ctx[1]$_DFF_P_/QN             6 loads   92.9 ps
    place10035/Y (BUFx3_ASAP7_75t_L)  15 loads  106.6 ps  slew 75.5 ps
    place10034/Y (BUFx3_ASAP7_75t_L)  36 loads   81.4 ps  slew 116.4 ps
    ... slot select, BSD-right compares
    u_own_unit.m0_slot_third_before[3]/D   arrival 1497.7 ps, slack -290.3 ps

The worst path of 27b runs from the ownership unit's byte cover register through the issue
decision into the enable of the aligner's window gate, where two weak cells drive long
wires after the last route:

.. code-block:: text

    _057826_/Y (OA211x2)  33.2 fF  slew 224.7 ps
    _058853_/Y (AOI21x1)  30.1 fF  slew 336.3 ps
    u_aligner.u_window_gate.u_icg_clone29/ENA   slack -316.3 ps

Two causes remain for the next build. The slot fields are selected by context from about
1,400 flops in the cycle of the lookup, so the context register's fan-out spans the granule map.
Registering the selected context's slot fields when the window register loads, with the
slot writes of that cycle bypassed, takes the select out of the cycle. And the global
route stage repairs slew and capacitance before its last whole route, whose new routes are
not repaired again, which is how weak cells end up on long wires (27b, and lane run 26's
``net10440``). A trial from 27a's global-route database, with a scratch script outside the
flow, ran ``repair_design``, an incremental route and ``detailed_placement`` once more:

.. code-block:: text

    trial_before SS: worst setup slack -290.3 ps, TNS -342513.5 ps, worst hold slack 7.1 ps
    trial_after SS: worst setup slack -257.2 ps, TNS -314158.2 ps, worst hold slack 7.1 ps
    trial_after FF: worst setup slack 143.3 ps, TNS 0.0 ps, worst hold slack -27.0 ps

It gains 33 ps of setup and loses 15 ps of hold at FF, which hold repair would take back,
so the context select is the larger cause. Neither change is in the flow or the RTL yet.
Detailed route, ECO, views and sign-off were not run.
