engine-signoff-7: sign-off of the engine of engine-route-9
==========================================================

``signoff run signoff/cti_engine.toml -j 5`` on cores 10-14, on the final database of engine-route-9 (flow of commit 29a3852), beside the top's make on cores 0-9. It took 40 minutes. Its verdict: ``SIGNOFF OPEN cti_engine (not signed off): 26 passed; open: electrical, record``.

::

    setup/func/SS: 0.015442 ns (at least 0), reset_n to u_ingress/g_entry[1].u_gate/u_cell/ENA
    hold/func/FF: 0.004608 ns (at least 0), ingress_data[284] to u_ingress/g_entry[0].data[284]$_DFF_P_/D
    port_skew/func/SS/clk 0.035148 ns (at most 0.04715); 0 of 7203 port registers over
    slew/func/TT 55.467 ps (at most 60), u_packer/u_lines/triangle_line[124]$_DFF_P_/CLK; 0 of 7203 pins over
    fail slew/func/SS: 2 pins over; worst u_adder/_6598_/A2 0.3661 ns (at most 0.32), u_adder/_6596_/Y 0.3355 ns (at most 0.32)
    drop/VDD 0.20786 % (at most 0.3), 1.45 mV at u_offsets/u_macro

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-signoff-6
     - engine-signoff-7
   * - Setup at SS
     - +16.7 ps
     - +15.4 ps
   * - Hold at FF
     - +3.6 ps
     - +4.6 ps
   * - Pins over the slew limit at SS
     - 2 (one net)
     - 2 (the same net)
   * - Port skew at SS
     - 35.8 ps
     - 35.1 ps
   * - Register clock slew at TT
     - 55.5 ps
     - 55.5 ps
   * - IR drop
     - 0.208%
     - 0.208%
   * - Power on the workload at TT
     - 80.6 mW
     - 80.6 mW

DRC, LVS, gate-level simulation, equivalence, crossings, coverage (100% of lines and branches) and mutants pass. Electrical stays open in ``signoff/pending`` on the one ``u_adder`` net, and record waits for a passing run.
