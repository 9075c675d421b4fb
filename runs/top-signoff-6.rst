top-signoff-6: sign-off of the top of top-route-5
=================================================

``signoff run signoff/cti_top.toml -j 14`` on cores 0-13, on the final views of top-route-5 and the engine views of engine-route-8 (flow of commit e70d740, pending rows of commit 480214b). It took 71 minutes. Its verdict: ``SIGNOFF FAIL cti_top (not signed off): 26 passed; failed: clocks, electrical; open: levels, record``.

Clocks and electrical fail only on their stale pending rows (``nothing fails under the pending row cti_top:clocks: remove the row``, and the same for cti_top:electrical); both rows are gone. Port skew, slew, setup and hold pass in both modes at every corner:

::

    port_skew/func/SS/clk: 0.026516 ns (at most 0.04715), u_distributor/out_data[157]$_DFF_P_/CLK at 0.491, mean 0.5176; 0 of 1102 port registers over
    slew/func/TT: 59.195 ps (at most 60), announce_beats_spine[3]$_DFF_P_/CLK; 0 of 8276 pins over
    slew/func/SS: 0 pins over; worst g_column[1].u_egress_stage/out_data[398]$_DFF_P_/D 0.2773 ns (at most 0.32)
    setup/func/SS: 0.016448 ns (at least 0), u_allocator/staged_room[2]$_DFFE_PP_/QN to u_allocator/entry_size[7]$_DFFE_PP_/D
    hold/func/FF: 0.005211 ns (at least 0), u_allocator/g_arena[3].arena_base[13]$_DFF_P_/QN to u_allocator/g_arena[11].arena_size[23]$_DFF_P_/SI

Levels stays open, since engine-signoff-6 fails (``cti_engine fail build/signoff/cti_engine/report.json says FAIL``): one net of the engine over the slew limit at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-5
     - top-signoff-6
   * - Setup at SS
     - +30.8 ps
     - +16.4 ps
   * - Hold at FF
     - +5.2 ps
     - +5.2 ps
   * - Pins over the slew limit at SS
     - 1
     - 0 (worst 277.3 ps)
   * - Worst port skew at SS
     - 47.4 ps (over 47.15)
     - 26.5 ps
   * - Clock skew (sign-off's figure)
     - 92.4 ps
     - 76.5 ps
   * - Clock slew at TT
     - 58.5 ps
     - 59.2 ps
   * - IR drop
     - VSS 0.696%, VDD 0.530%
     - VSS 0.691% (4.84 mV), VDD 0.583%
   * - Power on the workload at TT
     - 660.4 mW
     - 659.2 mW
   * - Wire length
     - 
     - 1,303,679 um

DRC (0 violations on the deck's 640 windows of 3,200), LVS, routing, placement (76.9%), equiv, rtl, gatesim, bench, coverage, mutants, crossings, macros, grid, sdc, constrained, exceptions and power pass.
