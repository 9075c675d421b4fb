checks-5: the project's own checks on engine-route-6 and top-route-4
====================================================================

``make -k checks`` after top-signoff-5, with the engine's files held as for top-route-4 (``make -o``), on the final databases of engine-route-6 and top-route-4 and on both sign-off runs' netlists and parasitics. Every check passes apart from the flat clock skew at SS:

::

    reset_x cti_engine netlist: 0 unknown samples in 752 cycles, 2 of 2 transfers (limit 0) PASS
    reset_x cti_top netlist: 0 unknown samples in 1846 cycles, 9 of 9 transfers (limit 0) PASS
    slvt_share cti_engine: 19.8% SLVT (limit 35%) PASS
    slvt_share cti_top: 16.0% SLVT (limit 35%) PASS
    engine_utilization cti_engine: 52.00% (target 52% +- 0.5) PASS
    engine_channels cti_top: widest 11.880 um over 8 engines, 0 in the wrong orientation (limit 12 um) PASS
    scan_shift cti_engine: 4 chains, 7203 flops, 0 mismatches in 1897 shift cycles (limit 0) PASS
    scan_shift cti_top: 9 chains, 65884 flops, 0 mismatches in 9043 shift cycles (limit 0) PASS
    flat_timing setup SS: worst slack 11.2 ps, total negative slack 0.0 ps (limit 0 ps) PASS
    flat_timing hold SS: worst slack 9.7 ps, total negative slack 0.0 ps (limit 0 ps) PASS
    clk top registers: arrival 537.6 to 634.6 ps
    clk engines registers: arrival 581.8 to 650.8 ps
    flat_timing skew clk SS: 113.2 ps over 65831 registers, arrival 537.6 to 650.8 ps (limit 100 ps) FAIL
    flat_timing hold FF: worst slack 3.3 ps, total negative slack 0.0 ps (limit 0 ps) PASS
    flat_timing skew clk FF: 81.3 ps over 65831 registers, arrival 368.0 to 449.3 ps (limit 100 ps) PASS

Flat setup and hold pass over both levels for the first time. The worst setup path now lies inside ``u_engine_1`` (``u_adder/box_low[31]`` to ``box_low[26]``); the column resets into the engines' clock-gate enables, which missed by 17.3 ps in checks-4, are no longer among the worst paths after the top's flow held them to a cycle less 40 ps (top-route-4).

The skew at SS is 113.2 ps against 98.6 ps in checks-4. The engines' registers spread as before (581.8 to 650.8 ps, 582.3 to 654.4 ps in checks-4). The top's earliest registers moved 18.2 ps earlier: ``u_distributor/out_data`` at 537.6 ps against 555.8 ps, the same registers whose port skew fails top-signoff-5. Their clock runs through the gated payload branch of ``u_distributor`` (``clock_large_gate_0``, then the ``clonenet_1_u_distributor/payload_clk`` buffers), all SLVT. A scratch script traced that clock path from ``clk`` to ``u_distributor/out_data[145]`` on top-route-4's final database and on top-route-3's ECO database: the same 15 cells in the same places and of the same masters, while the nets' wires lie on other layers (``clknet_1_0_0_clock_large_gate_0_clk`` has 13 M5 path segments against 6, for instance). Both tops were routed in full twice, in the detailed route and in the ECO's route of every net, and which of the two moved these wires was not traced. From commit e9de70a on, the ECO's route of every net keeps the clock nets' wires unless their pins changed.
