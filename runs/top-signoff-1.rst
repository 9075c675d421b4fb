top-signoff-1: first sign-off run of the routed top
====================================================

``signoff run signoff/cti_top.toml -j 14`` on the final database of top-route-1 after its ECO (commit 4d17b2b, with the top's synthesized netlist copied in again as commit 019d335 now does in ``make signoff``). The pending rows for the top were written while this run was going, after it had read the pending list, so its failures show as FAIL rather than OPEN. Sign-off's lines, with the notes left out (the run took 2 hours 6 minutes on 14 cores):

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 130 s
    PASS  design       14 of 14 items passed, 133 s
    PASS  structure    6 of 6 items passed, 161 s
    PASS  bench        14 of 14 items passed, 170 s
    PASS  coverage     3 of 3 items passed, 210 s
    N/A   antenna      the kit has no antenna rules
    FAIL  equiv        5 of 6 items passed, 337 s
            fail macros: 32 of 4496 macro inputs differ from the synthesised netlist: u_engine_5/scan_in[0], u_engine_5/scan_in[1], u_engine_5/scan_in[2], u_engine_5/scan_in[3], u_engine_4/scan_in[0] and 27 more
    PASS  gatesim      20 of 20 items passed, 382 s
    PASS  crossings    8 of 8 items passed, 407 s
    FAIL  rtl          5 of 6 items passed, 540 s
            fail macros: 32 of 4496 macro inputs differ from the RTL: u_engine_5/scan_in[0], u_engine_5/scan_in[1], u_engine_5/scan_in[2], u_engine_5/scan_in[3], u_engine_4/scan_in[0] and 27 more
    PASS  placement    4 of 4 items passed, 598 s
    PASS  mutants      2 of 2 items passed, 668 s
    PASS  lvs          7 of 7 items passed, 2815 s
    PASS  grid         7 of 7 items passed, 3783 s
    PASS  macros       7 of 7 items passed, 4011 s
    PASS  parasitics   3 of 3 items passed, 4310 s
    FAIL  electrical   11 of 13 items passed, 4310 s
            fail slew/func/SS: 4 pins over; worst g_column[0].u_egress_stage/out_data[38]$_DFF_P_/D 0.3599 ns (at most 0.32), g_column[0].u_egress_stage/out_engine[2]$_SDFF_PN0_/D 0.3313 ns (at most 0.32)
            fail slew/shift/SS: 4 pins over; worst g_column[0].u_egress_stage/out_data[38]$_DFF_P_/D 0.3599 ns (at most 0.32), g_column[0].u_egress_stage/out_engine[2]$_SDFF_PN0_/D 0.3313 ns (at most 0.32)
    PASS  corners      11 of 11 items passed, 4312 s
    FAIL  slack        35 of 36 items passed, 4312 s
            fail setup/func/SS: -0.02291 ns (at least 0), ingress_valid to clone_1_u_distributor/u_payload_gate/u_cell/ENA; 1 of 29342 endpoints miss, by 0.02291 ns in all
    PASS  power        4 of 4 items passed, 4566 s
    PASS  drc          3 of 3 items passed, 6306 s
    FAIL  clocks       15 of 16 items passed, 6451 s
            fail port_skew/func/SS/clk: 0.059738 ns (at most 0.04715), u_distributor/out_engine[2]$_DFF_P_/CLK at 0.4668, mean 0.5265; 3 of 1102 port registers over
    PASS  exceptions   3 of 3 items passed, 6451 s
    PASS  sdc          21 of 21 items passed, 6455 s
    PASS  constrained  19 of 19 items passed, 6462 s
    FAIL  ir           0 of 2 items passed, 6917 s
            fail drop/VDD: 2.8903 % (at most 1.7), 20.2 mV at g_engines_8.u_engine_7 (696.276, 83.613)
            fail drop/VSS: 2.4597 % (at most 1.7), 17.2 mV at u_engine_4 (98.82, 83.997)
    PASS  routing      6 of 6 items passed, 7585 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail cti_engine: build/signoff/cti_engine/report.json says OPEN [open: listed at the block's level]
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cti_top: run once with --record, and commit it
    figures: bench_cycles_per_cluster=17.8 synth_cells=24550 die_area_um2=3.1609e+05 core_area_um2=3.1343e+05 cell_area_um2=6500.9 wire_length_um=1.2939e+06 power_mw=658.09 period_ns=0.943 setup_slack_ns=-0.02291 hold_slack_ns=0.005151 timed_endpoints=51605 exceptions=18 excepted_endpoints=8519 max_delays_ns=12.829
    SIGNOFF FAIL cti_top (not signed off): 22 passed; failed: equiv, rtl, ir, slack, clocks, electrical, record; open: levels; not applicable: frozen, antenna, rebuilt, faults

DRC and LVS pass on the top's GDS with the engines' layouts merged in. What fails:

- equiv and rtl, one item each: the engines' 32 scan inputs, which the RTL ties low and the top's scan stitching connects to its chains. ``[[inserted]]`` ports names only ports of the final netlist; a trial entry ``u_engine_*/scan_in*`` was refused ("matches no port of the final netlist"). ``tool:`` rows in ``signoff/pending``; the scan shift check of the routed netlists stands in (scan-shift-2).
- slack: setup -22.9 ps at SS from ``ingress_valid`` to the enable of the tree builder's copy of the distributor's payload clock gate, one endpoint of 29,342 (the flow's final report read -29.8 ps; see top-route-1).
- electrical: the four slew misses of the flow's final report, the worst 359.9 ps at ``g_column[0].u_egress_stage/out_data[38]``.
- clocks: port skew at SS, three of 1,102 port registers further from the mean clock arrival than 47.2 ps, the worst ``u_distributor/out_engine[2]`` at 466.8 ps against a mean of 526.5 ps.
- levels is open, since the engine's own run is OPEN (its VSS drop), and record fails until a passing run writes the top's row.
- ir: VDD 2.89% (20.2 mV at ``u_engine_7``) and VSS 2.46% (17.2 mV at ``u_engine_4``) against the top's 1.7% share, both at the engines' supply pins.
