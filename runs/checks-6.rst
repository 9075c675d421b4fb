checks-6: the project's own checks on engine-route-8 and top-route-5
====================================================================

``make -k checks`` at commit e70d740 (with the records after it, which the checks do not read), on the final databases of engine-route-8 and top-route-5 and sign-off's parasitics of both, after top-signoff-6. Every own check passes but the flat clock skew at SS:

::

    reset_x cti_top netlist: 0 unknown samples in 1846 cycles, 9 of 9 transfers (limit 0) PASS
    slvt_share cti_engine: 20.5% SLVT (limit 35%) PASS
    slvt_share cti_top: 15.4% SLVT (limit 35%) PASS
    scan_shift cti_top: 9 chains, 65884 flops, 0 mismatches in 9099 shift cycles (limit 0) PASS
    flat_timing setup SS: worst slack 15.9 ps, total negative slack 0.0 ps (limit 0 ps) PASS
    flat_timing hold SS: worst slack 9.0 ps, total negative slack 0.0 ps (limit 0 ps) PASS
    flat_timing hold FF: worst slack 3.6 ps, total negative slack 0.0 ps (limit 0 ps) PASS
    flat_timing skew clk SS: 111.9 ps over 65831 registers, arrival 516.2 to 628.1 ps (limit 100 ps) FAIL
    flat_timing skew clk FF: 76.2 ps over 65831 registers, arrival 341.8 to 418.0 ps (limit 100 ps) PASS

At SS the top's registers arrive from 516.2 to 595.6 ps and the engines' from 542.2 to 628.1 ps. The earliest are now ``u_allocator/g_arena[6].arena_room`` registers (516.2 ps), no longer the distributor's payload registers, which the 10 ps advance moved later; the latest are engine ingress registers (``u_engine_5/u_ingress/g_entry[0].data[186]``, 628.1 ps). The engines' registers spread over 85.9 ps (each engine's own tree spreads 67.9 ps at its sign-off, engine-signoff-6, against 53.6 ps on engine-route-6), the top's over 79.4 ps.
