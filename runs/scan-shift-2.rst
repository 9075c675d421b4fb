scan-shift-2: scan flush of the routed netlists of both levels
==============================================================

``make check-scan-shift`` on the final databases of engine-route-3 (after its flavour-swap ECO) and top-route-1 (after its ECO), commit 4d17b2b. The check writes each database's netlist and shifts a pattern through every chain, the top's through the engines:

::

    scan_shift cti_engine: 4 chains, 7203 flops, 0 mismatches in 1897 shift cycles (limit 0) PASS
    cti_top: 9894 of 2147335 cells carry the chains, their clocks or scan enables
    scan_shift cti_top: 9 chains, 65884 flops, 0 mismatches in 9077 shift cycles (limit 0) PASS

The same run's SLVT check on both final databases:

::

    slvt_share cti_engine: 20.4% SLVT (limit 35%) PASS
    slvt_share cti_top: 16.1% SLVT (limit 35%) PASS

and the top's rules report (``make top-rules``), which failed on the clock trunk's layers:

::

    Clock trunk on M6-M7
      clock ports: clk ring_clk
      trunk nets: 272, leaf nets: 532
      routed trunk nets: 272 of 272, vias: 5593
      trunk wires on another layer: 3182
    Reserved M7 tracks: 3106, every 4 of 12423 from x 0.016 um
      shapes on or too close to a reserved track: 0
    Padding of one site each side
      padded masters in the libraries: 180
      placed padded cells: 2604
    RULES FAIL: 3182 violations

Of the 3,182 shapes, 2,863 are 1 um long or less (pads and jogs where the trunk's vias reach a buffer's pin), and 319 are longer, on M2 to M5; the longest, 87.4 and 73.4 um, belong to ``clock_spine_centre_clk`` on M4 (lengths from a copy of the report that lists every shape).

The engine's rules report (``make engine-rules``) on its final database, run after the above, fails the same way:

::

    Clock trunk on M5-M6
      clock ports: clk
      trunk nets: 149, leaf nets: 559
      routed trunk nets: 149 of 149, vias: 4518
      trunk wires on another layer: 2307
    Reserved M7 tracks: 732, every 4 of 2926 from x 0.016 um
      shapes on or too close to a reserved track: 0
    Padding of one site each side
      placed padded cells: 1287
      cells without a free site beside them: 0
    RULES FAIL: 2307 violations

2,111 of the shapes are 1 um long or less; 196 are longer, on M2 to M4, the longest 10.9 um of ``clknet_4_9__leaf_clk_regs`` on M4. The report does not yet tell a via's landing pad drawn as a short wire from a trunk run on a lower layer, so the short shapes are counted as violations too.
