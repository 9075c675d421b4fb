engine-signoff-2: sign-off of engine-route-3 after the ECO's flavour swaps
=========================================================================

``taskset -c 8-14 signoff run signoff/cti_engine.toml -j 7`` on the final database of engine-route-3 after the ECO's flavour swaps of commit ba79441 (195 swaps; the database was written before the clock-pin swap of commit 4633608). Sign-off's lines, with the long notes left out:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 50 s
    PASS  structure    6 of 6 items passed, 58 s
    PASS  design       14 of 14 items passed, 90 s
    PASS  equiv        6 of 6 items passed, 164 s
    PASS  placement    4 of 4 items passed, 219 s
    PASS  coverage     3 of 3 items passed, 251 s
    PASS  crossings    2 of 2 items passed, 330 s
    PASS  grid         7 of 7 items passed, 345 s
    PASS  bench        13 of 13 items passed, 361 s
    PASS  lvs          7 of 7 items passed, 435 s
    PASS  rtl          6 of 6 items passed, 440 s
    FAIL  electrical   13 of 14 items passed, 449 s
            fail pending/*: nothing fails under the pending row cti_engine:electrical: remove the row
    PASS  parasitics   3 of 3 items passed, 451 s
    PASS  corners      11 of 11 items passed, 452 s
    FAIL  slack        36 of 37 items passed, 453 s
            fail pending/*: nothing fails under the pending row cti_engine:slack: remove the row
    PASS  exceptions   3 of 3 items passed, 1060 s
    FAIL  clocks       8 of 10 items passed, 1061 s
            fail slew/func/TT: 60.745 ps (at most 60), u_packer/u_lines/vertex_line[61]$_DFF_P_/CLK; 2 of 7203 pins over
            fail slew/shift/TT: 60.745 ps (at most 60), u_packer/u_lines/vertex_line[61]$_DFF_P_/CLK; 2 of 7203 pins over
    PASS  constrained  19 of 19 items passed, 1061 s
    PASS  sdc          20 of 20 items passed, 1063 s
    PASS  routing      6 of 6 items passed, 1186 s
    PASS  macros       15 of 15 items passed, 1282 s
    PASS  power        3 of 3 items passed, 1296 s
    FAIL  gatesim      20 of 21 items passed, 1686 s
            fail pending/*: nothing fails under the pending row cti_engine:gatesim: remove the row
    OPEN  ir           1 of 2 items passed, 1761 s
            fail drop/VSS: 0.38086 % (at most 0.3), 2.67 mV at memory_clock_buffer_3 (127.764, 57.24)
    PASS  drc          3 of 3 items passed, 1966 s
    PASS  mutants      2 of 2 items passed, 2065 s
    OPEN  record       0 of 1 items passed, 0 s
    figures: bench_cycles_per_cluster=17.8 synth_cells=33267 die_area_um2=29226 core_area_um2=28755 cell_area_um2=5659.1 wire_length_um=4.2487e+05 power_mw=80.426 period_ns=0.943 setup_slack_ns=0.010221 hold_slack_ns=0.003561 timed_endpoints=40381 exceptions=3 excepted_endpoints=14474 multicycles=3
    SIGNOFF FAIL cti_engine (not signed off): 22 passed; failed: gatesim, slack, clocks, electrical; open: ir, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Slack, slew and the gate-level simulation of the final netlist passed; they failed only because their pending rows still stood, and the rows were removed. Sign-off's worst setup slack is +10.2 ps and its worst hold slack +3.6 ps, against +5.2 ps and +2.0 ps in the flow's final report. The clock slew of 60.7 ps at TT on two pins led to the ECO's clock-pin swap (commit 4633608).

VSS drop: sign-off's voltage report (``ir/VSS.voltage.csv``) puts the worst drop on the VSS pins of two memory clock buffers, ``memory_clock_buffer_3`` and ``memory_clock_buffer_4`` (BUFx8), one above the other on one VSS rail at x 127.76 um, y 57.24 um, at the east end of their rows against the memory ``u_staging_1`` (west edge at 130.4 um). Along that rail the drop rises from 1.65 mV at x 126.8 um to 2.67 mV at the buffers, past the rail's last via stack. The figure equals that of engine-signoff-1 to five digits.
