top-signoff-3: sign-off of the top of top-route-trial-4 on engine-route-4
=========================================================================

``signoff run signoff/cti_top.toml -j 5 --out build/signoff/cti_top`` (signoff 1.6d, five cores, 2 hours 6 minutes) in a second checkout of commit 6723300, whose build folder held the final views of top-route-trial-4 (final database, netlist and extraction of the top, built by the flow's own stage scripts at five threads), a GDS merged from them by the flow's GDS command, the synthesized netlist of the top's placement, and the final GDS, LEF and Liberty views of engine-route-4, with engine-signoff-4's run for the engine. The top's flow pins 14 threads, so ``make`` at its pinned count does not build this layout wire for wire; the engine views are not those that the engine's flow now builds. The run stands for the top's back end on a routed engine, not for a hand-off.

::

    SIGNOFF FAIL cti_top (not signed off): 27 passed; failed: electrical, levels; open: record; not applicable: frozen, antenna, rebuilt, faults
    FAIL  electrical   13 of 14 items passed, 3235 s
            fail pending/*: nothing fails under the pending row cti_top:electrical: remove the row
    FAIL  levels       0 of 1 items passed, 0 s
            fail cti_engine: build/signoff/cti_engine/report.json says FAIL
    PASS  slack        36 of 36 items passed, 3238 s
    PASS  clocks       16 of 16 items passed, 4360 s
    PASS  ir           2 of 2 items passed, 4700 s
    PASS  routing      6 of 6 items passed, 5154 s
    PASS  drc          3 of 3 items passed, 7312 s
    figures: ... power_mw=658.6 period_ns=0.943 setup_slack_ns=0.013518 hold_slack_ns=0.004791 timed_endpoints=51605 ...

Electrical failed only on its pending row: no pin is over a limit any more, and the row (two slew pins on top-route-2) is removed. Levels fails because the engine's own run failed (engine-signoff-4); it has a pending row of its own now. The other checks pass, among them lvs, equiv, rtl, gatesim, mutants, coverage, bench, power, grid and macros.

Figures from the run's report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func mode, SS / TT / FF
     - +13.5 / +137.2 / +189.3 ps
   * - hold slack, func mode, SS / TT / FF
     - +18.5 / +14.2 / +4.8 ps
   * - setup slack, shift mode, SS
     - +4,968.6 ps
   * - clock skew over the top's own registers, port skew
     - 82.4 ps, 35.8 ps
   * - clock latency
     - 556.6 ps
   * - static IR drop
     - 4.864 mV, 0.695%, against the top's share of 1.7%
   * - power at the workload's activity
     - 658.6 mW (643.7 mW of it the eight engines at 80.47 mW each, from engine-signoff-4)
   * - wire length
     - 1,300,300 um

Against top-signoff-2 (top-route-2, on engine-route-3's views): setup +13.5 ps against +10.0 ps, hold +4.8 ps against +4.1 ps, and no slew pin against two.
