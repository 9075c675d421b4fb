top-signoff-5: sign-off of the top of top-route-4 on engine-route-6
===================================================================

``signoff run signoff/cti_top.toml -j 14`` on cores 0-13, on the final views of top-route-4 and the engine views of engine-route-6 (flow of commit 3841ddf with the marker rounds of f816b74, pending rows of commit 9ad8d26). It took 68 minutes. Its verdict: ``SIGNOFF FAIL cti_top (not signed off): 25 passed; failed: slack, clocks, electrical; open: levels, record``.

Setup and hold now pass at every corner in both modes: the worst setup is +30.8 ps at SS, on an output (``column_reset_n[0]`` to ``ingress_credit[0]``), and the worst hold +5.2 ps at FF. Slack fails only on its pending row cti_top:slack, which is removed. Two items fail by small amounts, each a new pending row:

::

    fail slew/func/SS: 1 pins over; worst g_column[1].u_egress_stage/out_data[480]$_DFF_P_/D 0.3338 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.047415 ns (at most 0.04715), u_distributor/out_data[145]$_DFF_P_/CLK at 0.5048, mean 0.5522; 1 of 1102 port registers over
    fail pending/*: nothing fails under the pending row cti_top:slack: remove the row
    drop/VDD pass 0.53014 % (at most 1.7), 3.71 mV at clock_gates_1 (295.974, 198.99)
    drop/VSS pass 0.69643 % (at most 1.7), 4.88 mV at clkbuf_leaf_34_clock_registers_3_clk (787.536, 208.98)
    slew/func/TT pass 58.46 ps (at most 60), g_column[2].u_egress_stage/out_data[123]$_DFF_P_/CLK; 0 of 8276 pins over

The slew pin was read over its limit by the second ECO round too, which only swaps flavours. The port register ``u_distributor/out_data[145]`` was already the earliest in top-signoff-4 (522.0 ps against a mean of 560.4 ps); it now stands 47.4 ps ahead of the mean at SS and within the limit at TT (29.0 ps) and FF (18.8 ps). Both ECO rounds of top-route-4 swapped the drivers of 12 register clock pins over 60 ps at SS to SLVT, against 4 in top-route-3; that is the likely cause of the earlier clock, and it was not traced. Levels stays open on its pending row, since the engine's own run (engine-signoff-5) fails.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-4
     - top-signoff-5
   * - Top views
     - top-route-3
     - top-route-4
   * - Setup at SS
     - +6.0 ps
     - +30.8 ps
   * - Hold at FF
     - -0.7 ps
     - +5.2 ps
   * - Clock skew (sign-off's)
     - 88.5 ps
     - 92.4 ps
   * - Port skew at SS
     - 38.4 ps
     - 47.4 ps
   * - Clock slew at TT
     - 51.6 ps
     - 58.5 ps
   * - Pins over the slew limit at SS
     - 0
     - 1
   * - IR drop, VSS and VDD
     - 0.695%, 0.516%
     - 0.696%, 0.530%
   * - Power
     - 660.4 mW
     - 660.4 mW
   * - DRC, LVS
     - pass, pass
     - pass, pass
