engine-signoff-1: first full route and sign-off run of the engine
=================================================================

The engine was routed in detail with the flow of commit d059ce0 (the second route after engine-route-1, eight cores, 1 hour 38 minutes, peak 18.3 GB). The router ended with no violation and the antenna check with none. The ECO stage then stopped in repair with RSZ-0074 (no tree from the global route of ``u_ingress/net5805``), so the routed database went on unchanged to the final views and the GDS, and ``signoff run signoff/cti_engine.toml -j 10`` judged it on commit c0c619d.

.. image:: engine-route.png

::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 420461 um.
    Total number of vias = 473708.
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_ingress/fanout5813/Y' and net 'u_ingress/net5805' at grid (55575, 12255): found route to 1 pins, expected 16

Sign-off's lines:

::

    ERROR size         0 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    ERROR equiv        0 of 1 items passed, 50 s
    PASS  structure    6 of 6 items passed, 56 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 84 s
    PASS  bench        13 of 13 items passed, 114 s
    PASS  placement    4 of 4 items passed, 116 s
    PASS  crossings    2 of 2 items passed, 126 s
    PASS  coverage     3 of 3 items passed, 150 s
    PASS  rtl          6 of 6 items passed, 250 s
    PASS  grid         7 of 7 items passed, 255 s
    PASS  parasitics   3 of 3 items passed, 294 s
    FAIL  electrical   11 of 13 items passed, 296 s
    FAIL  slack        29 of 36 items passed, 305 s
    PASS  corners      11 of 11 items passed, 308 s
    PASS  lvs          7 of 7 items passed, 369 s
    PASS  exceptions   3 of 3 items passed, 743 s
    PASS  clocks       10 of 10 items passed, 743 s
    PASS  constrained  19 of 19 items passed, 743 s
    PASS  sdc          20 of 20 items passed, 745 s
    PASS  routing      6 of 6 items passed, 1039 s
    PASS  macros       15 of 15 items passed, 1040 s
    FAIL  gatesim      0 of 11 items passed, 1105 s
    PASS  drc          3 of 3 items passed, 1198 s
    PASS  power        3 of 3 items passed, 1250 s
    PASS  mutants      2 of 2 items passed, 1266 s
    FAIL  ir           1 of 2 items passed, 1420 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL cti_engine (not signed off): 21 passed; failed: gatesim, size, equiv, ir, slack, electrical, record; not applicable: frozen, antenna, rebuilt, leve

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Value
   * - worst setup slack, func at SS
     - -4.2 ps, 5 of 23,220 endpoints, -8.0 ps in all
   * - worst hold slack
     - -6.0 ps at SS, -2.7 ps at TT, -0.4 ps at FF, one endpoint (a scan input of the packer)
   * - slew over the kit's 320 ps
     - 243 pins, worst 385 ps
   * - clock skew, clock latency
     - 70.5 ps, 272 ps
   * - router violations, DRC violations
     - 0, 0
   * - LVS
     - pass
   * - static IR drop
     - VDD within 0.3%, VSS 0.380% (2.66 mV at a memory clock buffer), fed over the 36 M6 pins of each rail
   * - power on the workload
     - 80.4 mW, 72.4 mW of it in the memories' figures
   * - cells, utilization
     - 36,737 placed, 53.96%

Size, equiv and the synthesized half of gatesim could not run, because ``build/cti_engine/synth.v`` had been removed from the build folder. Once it was copied back, ``signoff run --only size,equiv`` passed both (33,267 synthesized cells, equivalence with ``scan_enable`` at 0). The record check wants a row of ``runs/signoff.csv`` written by ``--record``, which a passing run makes.

The gate-level simulation of the final netlist fails in every run at time 0, on the top's assertion that no two lines meet on the spine (``cti_egress_stage``). Sign-off starts every register at one. The top's synchronized reset then reads high before ``rst_n`` has fallen, so the assertion is live while the engines' valid registers still hold their power-up ones. This is an artefact of the power-up state, not of the layout, and the assertion or the bench's reset start must allow for it.

Not done here: the ECO's repair (setup, hold and slew), the engine's views from the final database, and flat timing with the top.
