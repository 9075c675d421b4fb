scan-shift-1: first flush of the top's chains through the engines
=================================================================

The own scan check (``make check-scan-shift``) traced and flushed every chain of the engine's clock-tree netlist (``4_cts.odb``) and of the top's placed netlist of run top-grt-1, with each engine instance expanded from the engine's netlist. It ran on commit b4d780b in 2 minutes 40 seconds.

::

    scan_shift cti_engine: 4 chains, 7203 flops, 0 mismatches in 1897 shift cycles (limit 0) PASS
    chain 8: scan_in[8] to scan_out[8], 60 flops, not inverted
    scan_shift cti_top: 9 chains, 65884 flops, 0 mismatches in 9136 shift cycles (limit 0) PASS

Chains 0 to 7 of the top run through the engines' chains and carry 7,494 to 9,040 flops each. Chain 8 holds the 60 flops of the ring domain alone.

Not checked here: the netlists after routing and the ECO, which the check reads again in ``make signoff``.
