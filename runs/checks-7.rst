checks-7: the project's own checks on engine-route-9 and top-route-6
====================================================================

The targets of ``make -k checks`` run one by one on core 14 at commit dd277b8, beside the top's sign-off: ``check-slvt``, ``check-engine-utilization`` and ``check-channels`` on the final databases, ``check-scan-shift``, ``check-reset-x``, and ``check-flat-timing`` on the sign-off views of engine-signoff-7 and of the running top sign-off, once its extraction was written.

::

    reset_x cti_top netlist: 0 unknown samples in 1846 cycles, 9 of 9 transfers (limit 0) PASS
    slvt_share cti_engine: 20.5% SLVT (limit 35%) PASS
    slvt_share cti_top: 15.2% SLVT (limit 35%) PASS
    engine_utilization cti_engine: 52.00% (target 52% +- 0.5) PASS
    engine_channels cti_top: widest 11.880 um over 8 engines, 0 in the wrong orientation (limit 12 um) PASS
    scan_shift cti_top: 9 chains, 65889 flops, 0 mismatches in 8980 shift cycles (limit 0) PASS
    flat_timing setup SS: worst slack 22.2 ps, total negative slack 0.0 ps (limit 0 ps) PASS
    flat_timing hold SS: worst slack 9.3 ps, total negative slack 0.0 ps (limit 0 ps) PASS
    flat_timing hold FF: worst slack 4.5 ps, total negative slack 0.0 ps (limit 0 ps) PASS
    flat_timing skew clk SS: 114.7 ps over 65836 registers, arrival 522.9 to 637.6 ps (limit 100 ps) FAIL
    flat_timing skew clk FF: 87.8 ps over 65836 registers, arrival 336.5 to 424.3 ps (limit 100 ps) PASS

The reset check passes on the RTL and on the synthesized netlists of both levels, with the top's mended abort handshake.

The flat skew at SS got worse, 114.7 ps against 111.9 ps in checks-6. The top's clock tree now matches the engines one delay step later (commit 19eb884). Before that change, the earliest register was a top register (``u_allocator`` at 516.2 ps). Now both ends lie in the engines: the earliest is ``u_engine_0/u_packer/u_lines/bank_data[11]`` at 522.9 ps and the latest ``u_engine_6/u_ingress/g_entry[0].data[186]`` at 637.6 ps. The engines' own registers therefore spread over at least 114.7 ps across the eight engines, against 85.9 ps in checks-6. The check prints only the two ends, and how much of the spread lies inside one engine and how much between engines was not measured. The engine's own tree spreads 67.9 ps at its sign-off. Closing the skew now needs the engine's tree (the packer's early bank registers against the late ingress entries behind their clock gates) and the top's balance of the eight engine pins. The row flat_timing stays in ``signoff/pending``.
