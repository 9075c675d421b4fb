engine-route-7: the engine's ECO with resized drivers and only the changed nets routed (stopped)
================================================================================================

``make engine-synth engine-gds engine-abstract engine-reports`` at the engine's ten threads on cores 0-9, on engine-route-6's routed database, with the flow of commit 3841ddf (first try) and then of the working tree that became f816b74 (second try, wider marker rounds). Both tries were stopped in the ECO's route, and the engine's final views stay those of engine-route-6.

Extraction and flavour swaps
----------------------------

Since commit df46541 the ECO reads the SDC after the parasitics, so that the port budgets count from the register that sign-off uses. It now reads hold at FF as -5.4 ps before its swaps, where engine-route-6's ECO read -1.0 ps:

::

    cti_engine before the ECO, func mode, extracted parasitics
    slow  setup WNS    -39.1 ps  TNS     -724.9 ps  hold WNS     -2.9 ps  TNS       -2.9 ps
    fast  setup WNS    207.4 ps  TNS        0.0 ps  hold WNS     -5.4 ps  TNS      -90.3 ps
    ECO: 489 flavour swaps; worst setup slack 10.3 ps, worst hold slack -3.1 ps, 37 pins over their slew limit, SLVT 18.0% of 42492 cells

Repair
------

Twelve drivers of the 37 slew pins went one or more drive strengths up in their own flavour (``AND2x2`` to ``AND2x6``, ``BUFx2`` to ``BUFx3`` and the like), which left three pins over the limit. Slew repair at its 5% margin then inserted 36 buffers in 27 nets, and hold repair 31 buffers. Legalisation moved six cells that stood before the repair, the farthest by 12.74 um:

::

    ECO: 12 driver resizes for slew; 3 pins over their slew limit remain for repair
    [INFO RSZ-0038] Inserted 36 buffers in 27 nets.
    [INFO RSZ-0032] Inserted 31 hold buffers.
    ECO: legalisation moved 6 cells that stood before the repair, the farthest by 12.74 um
    ECO: 76 new or resized cells, 150 nets routed again

Route of the changed nets
-------------------------

The route of the 150 changed nets, every other wire kept, went from 5,178 markers in its first pass to 4 in its 22nd and 1 in its 28th, about an hour. At its ninth pass, 98 of its 99 markers lay within 10 um of the bottom edge, 21 of them against the supply nets, and the last four were M3 wires too close to the VSS via pads there. The last one stayed in both tries:

::

    violation type: Metal Spacing
        srcs: net:net7108 net:VSS
        bbox = (76.4850, 4.8430) - (76.5000, 4.8770) on Layer M3

``net7108`` joins two hold buffers that stood before the ECO (``hold7117`` at 71.82, 3.24 um and ``hold6991`` at 79.87, 5.40 um), inside the window where engine-route-5 and engine-route-6 stalled.

- First try: the round that reroutes the nets of every cell within 1 um of the marker (87 nets) reached the same single marker in its 14th pass and kept it to its 30th. The second round had the same 87 nets; the run was stopped there.
- Second try, with the rounds' reach at 3, 6 and 12 um: the first route repeated the first try's pass for pass. Its first round rerouted 511 nets and stood at 348 markers after six passes, three minutes a pass, when it was stopped to leave the session's time to the top.

The database after the first route, with its one marker, is kept outside the repository for a look at the patch. The engine needs fewer cells by its bottom edge before an ECO can add cells there: engine-hold-trial-1 counts 2,127 cells (272.2 um2) in the 30 x 12 um window on engine-route-6, and 1,749 (252.7 um2) with the kit's delay cells for hold repair.
