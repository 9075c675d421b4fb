top-signoff-7: sign-off of the top of top-route-6
=================================================

``signoff run signoff/cti_top.toml -j 14`` on cores 0-13, on the final views of top-route-6 (RTL of 6ff32b6, with the mended ring abort handshake) and the engine views of engine-route-9. It took 81 minutes. Its verdict: ``SIGNOFF OPEN cti_top (not signed off): 28 passed; open: levels, record``.

::

    setup/func/SS 0.023303 ns (at least 0), u_register_block/is_commit$_DFF_P_/QN to u_allocator/entry_base[3]$_DFFE_PP_/D
    hold/func/FF 0.005454 ns (at least 0), u_register_block/completed_good[127]$_SDFFE_PP0P_/QN to u_register_block/completed_fault[120]$_SDFFE_PP0P_/SI
    port_skew/func/SS/clk 0.016418 ns (at most 0.04715), credit_output[0]$_SDFF_PN0_/CLK at 0.5418, mean 0.5254; 0 of 1102 port registers over
    slew/func/TT 51.735 ps (at most 60), u_allocator/enable[4]$_SDFFE_PN0P_/CLK; 0 of 8281 pins over
    slew/func/SS 0 pins over; worst g_column[1].u_egress_stage/out_data[423]$_DFF_P_/D 0.3153 ns (at most 0.32)
    drop/VSS 0.68843 % (at most 1.7), 4.82 mV at clkbuf_leaf_47_clock_registers_3_clk
    levels: cti_engine build/signoff/cti_engine/report.json says OPEN

The crossings check passes on its eight items with the reasons of the two handshakes as built. Bench, coverage (98.99% of lines, 98.32% of branches) and mutants (26 of 30, 16 of 20) pass on the new RTL, as do equivalence, gate-level simulation, DRC and LVS.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-6 (top-route-5)
     - top-signoff-7 (top-route-6)
   * - Setup at SS
     - +16.4 ps
     - +23.3 ps
   * - Hold at FF
     - +5.2 ps
     - +5.5 ps
   * - Worst slew at SS
     - 277.3 ps
     - 315.3 ps (limit 320)
   * - Port skew at SS
     - 26.5 ps
     - 16.4 ps
   * - Clock skew (sign-off's figure)
     - 76.5 ps
     - 82.3 ps
   * - Register clock slew at TT
     - 59.2 ps
     - 51.7 ps
   * - IR drop
     - VSS 0.691%, VDD 0.583%
     - VSS 0.688% (4.82 mV), VDD 0.535%
   * - Power on the workload at TT
     - 659.2 mW
     - 659.0 mW
   * - Wire length
     - 1,303,679 um
     - 1,304,337 um

Levels stays open because engine-signoff-7 is open on the one ``u_adder`` net over the slew limit, and record waits for a passing run. The worst data slew at SS, 315.3 ps, lies within 5 ps of the limit.
