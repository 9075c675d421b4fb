engine-signoff-4: sign-off of the engine of engine-route-4
==========================================================

``signoff run signoff/cti_engine.toml -j 10`` on the final database of engine-route-4, after its ECO's route of every net (flow of commit 7d3413f, pending rows of commit c2a3cf6). Its verdict: ``SIGNOFF FAIL cti_engine (not signed off): 23 passed; failed: ir, slack, clocks, electrical; open: record``.

The static drop is now within the engine's 0.3% share, at 0.208% (1.455 mV) against 0.381% in engine-signoff-3, with cells kept within 1.2 um of a via stack at the row ends. The ir check fails only because its pending row still stood: ``nothing fails under the pending row cti_engine:ir: remove the row``. The row is gone.

What fails, each in ``signoff/pending``:

::

    fail setup/func/SS: -0.011064 ns (at least 0), reset_n to u_ingress/g_entry[0].u_gate/u_cell/ENA; 3 of 23220 endpoints miss, by 0.02563 ns in all
    fail hold/func/FF: -0.003348 ns (at least 0), u_packer/u_lines/bank_data[217]$_DFF_P_/QN to u_bank_2/u_macro/wd_in[217]; 14 of 23220 endpoints miss, by 0.01442 ns in all
    fail slew/func/SS: 28 pins over; worst u_adder/captured_position[17]$_DFF_P_/D 0.4109 ns (at most 0.32), u_egress/_6239_/B 0.405 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.047633 ns (at most 0.04715), u_ingress/template_word[66]$_DFF_P_/CLK at 0.3096, mean 0.2619; 5 of 7203 port registers over
    fail slew/func/TT: 101.9 ps (at most 60), u_egress/answer_address[7]$_DFF_P_/CLK; 11 of 7203 pins over

These come from the route, not from the grid. The ECO's route of every net replaced the wires on which its repair had been made (record engine-route-4). The 11 register clock pins over the clock slew limit were already over it before the ECO, and swapping their leaf buffer to SLVT did not bring them under. The other checks pass: DRC, LVS, routing, equiv, rtl, power (80.5 mW), gatesim, mutants and coverage among them.

The rules report on the same database (``scripts/rules_report.sh engine``) counts 398 trunk wires off M5-M6 beyond pin access, with 1,978 pin-access shapes counted apart (304 on engine-route-3). The first ones listed are short M4 pieces of 0.1 to 0.3 um on leaf-level trunk nets (``clknet_1_1__leaf_clk``). The reserved tracks and the padding hold. The engine's global route does not use resistance-aware layer assignment yet. The ECO put 18.2% of 42,450 cells in SLVT.
