engine-signoff-6: sign-off of the engine of engine-route-8
==========================================================

``signoff run signoff/cti_engine.toml -j 5`` on cores 10-14, on the final database of engine-route-8, whose first ECO round routed every net again after its repair (flow of commit 036a542, pending rows of commit e70d740), beside the top's make on cores 0-9. It took about 25 minutes. Its verdict: ``SIGNOFF FAIL cti_engine (not signed off): 25 passed; failed: slack; open: electrical, record``.

The slack check fails only on its stale pending row, ``nothing fails under the pending row cti_engine:slack: remove the row``, and the row is gone. Setup and hold pass in both modes at every corner:

::

    setup/func/SS: 0.016676 ns (at least 0), reset_n to u_ingress/g_entry[1].u_gate/u_cell/ENA
    hold/func/FF: 0.003621 ns (at least 0), u_packer/u_lines/bank_data[147]$_DFF_P_/QN to u_bank_2/u_macro/wd_in[147]
    output_hold/func/FF: 0.046245 ns (at least 0), u_egress/egress_data[175]$_DFF_P_/QN to egress_data[175]

What stays open, in ``signoff/pending`` (cti_engine:electrical): one net of ``u_adder`` at SS only, in both modes.

::

    fail slew/func/SS: 2 pins over; worst u_adder/_6598_/A2 0.3661 ns (at most 0.32), u_adder/_6596_/Y 0.3355 ns (at most 0.32)
    slew/func/TT: 0 pins over; worst u_adder/_6598_/A2 0.2699 ns (at most 0.32)

The ECO's second round read the same two pins and, swapping flavours only, left them (record engine-route-8).

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-signoff-5
     - engine-signoff-6
   * - Setup at SS
     - +11.2 ps
     - +16.7 ps
   * - Hold at FF
     - -0.2 ps, 1 endpoint
     - +3.6 ps
   * - Pins over the slew limit at SS
     - 37
     - 2 (one net)
   * - Register clock pins over 60 ps at TT
     - 0
     - 0 (worst 55.5 ps)
   * - Clock skew (sign-off's figure)
     - 53.6 ps
     - 67.9 ps
   * - Worst port skew at SS
     - 25.7 ps
     - 35.8 ps (u_ingress/g_entry[0].data[186])
   * - IR drop
     - 0.208% (1.45 mV)
     - 0.208% (1.45 mV)
   * - Power on the workload at TT
     - 80.7 mW
     - 80.6 mW
   * - Wire length
     - 442,610 um, 562,414 vias
     - 416,089 um, 520,450 vias

Placement (54.6% of the core), DRC (0 violations), LVS, routing (0 router markers), equiv, rtl, sdc, clocks, crossings, gatesim, power, ir, coverage (100% of lines and branches) and mutants (90%, control 80%) pass. The rules report on the same database counts 400 trunk wires off M5-M6 beyond pin access (``make engine-rules``, row engine_rules).
