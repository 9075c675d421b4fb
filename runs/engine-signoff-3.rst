engine-signoff-3: sign-off of engine-route-3 after the clock-pin swap
=====================================================================

``taskset -c 8-14 signoff run signoff/cti_engine.toml -j 7`` on the final database of engine-route-3 after the ECO of commit 4633608 (197 flavour swaps, the clock-pin swap included; see engine-route-3), with the pending rows of engine-signoff-2's stale items removed. Every check passed but the VSS drop, and the record row waits for a passing run. Sign-off's lines, with the notes left out:

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 57 s
    PASS  structure    6 of 6 items passed, 66 s
    PASS  design       14 of 14 items passed, 96 s
    PASS  placement    4 of 4 items passed, 110 s
    PASS  equiv        6 of 6 items passed, 196 s
    PASS  parasitics   3 of 3 items passed, 280 s
    PASS  electrical   13 of 13 items passed, 283 s
    PASS  corners      11 of 11 items passed, 286 s
    PASS  slack        36 of 36 items passed, 291 s
    PASS  crossings    2 of 2 items passed, 339 s
    PASS  lvs          7 of 7 items passed, 414 s
    PASS  rtl          6 of 6 items passed, 589 s
    PASS  grid         7 of 7 items passed, 800 s
    PASS  exceptions   3 of 3 items passed, 1044 s
    PASS  clocks       10 of 10 items passed, 1044 s
    PASS  constrained  19 of 19 items passed, 1045 s
    PASS  sdc          20 of 20 items passed, 1048 s
    PASS  coverage     3 of 3 items passed, 1112 s
    PASS  bench        13 of 13 items passed, 1197 s
    PASS  routing      6 of 6 items passed, 1342 s
    PASS  macros       15 of 15 items passed, 1514 s
    PASS  gatesim      20 of 20 items passed, 1786 s
    PASS  power        3 of 3 items passed, 1808 s
    PASS  drc          3 of 3 items passed, 1971 s
    OPEN  ir           1 of 2 items passed, 2012 s
            fail drop/VSS: 0.38086 % (at most 0.3), 2.67 mV at memory_clock_buffer_3 (127.764, 57.24) [open: VSS dropped 0.381% (2.67 mV) in run engine-signoff-2, over the 0.3% share, the same figure as in run engine-signoff-1: two memory clock buffers (memory_clock_buffer_3 and _4, BUFx8) stand one above the other on one VSS rail a
    PASS  mutants      2 of 2 items passed, 2100 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cti_engine: run once with --record, and commit it [open: no row in runs/signoff.csv yet, which a run with --record writes once the engine passes]
    figures: bench_cycles_per_cluster=17.8 synth_cells=33267 die_area_um2=29226 core_area_um2=28755 cell_area_um2=5659.1 wire_length_um=4.2487e+05 power_mw=80.426 period_ns=0.943 setup_slack_ns=0.010221 hold_slack_ns=0.004625 timed_endpoints=40381 exceptions=3 excepted_endpoints=14474 multicycles=3
    SIGNOFF OPEN cti_engine (not signed off): 26 passed; open: ir, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Value
   * - worst setup slack, func at SS
     - +10.2 ps
   * - worst hold slack (every mode and corner)
     - +4.6 ps; +7.9 ps at SS in func mode
   * - clock arrival at the 7,203 register clock pins, func at SS
     - 240.1 to 303.9 ps (63.7 ps apart)
   * - clock slew at TT
     - within 60 ps
   * - VSS drop
     - 0.381% (2.67 mV), over the 0.3% share; VDD within it
   * - power on the workload's activity
     - 80.4 mW
   * - cell area, wire
     - 5,659.1 um2, 424,870 um

The clock arrivals are read from sign-off's own timing table (``timing/func/SS/sta.tsv``, rows ``sink``). The VSS drop lies where engine-signoff-2 put it; see that record and the ``cti_engine:ir`` row of ``signoff/pending``.
