top-route-5: the top on engine-route-8's views, with the 10 ps distributor advance and the repairing second ECO round
=====================================================================================================================

``make TOP_CPUS=0-9 TOP_THREADS=10 top-synth top-gds top-rules`` at ten threads on cores 0-9, flow of commit e70d740, on the abstract, views and GDS of engine-route-8, beside engine-signoff-6 on cores 10-14. The engine's files were up to date for make, so nothing of the engine ran. The floorplan, grid and placement had run first at ten threads on cores 10-14 with the engine's files held by ``make -o`` (flow/top/settings.tcl had changed); the engine's new abstract changed the LEF's content, so synthesis, floorplan, grid and placement ran again here. From synthesis to GDS: 13:47 to 15:45, two hours. The rules report then failed, as on every routed top (379 trunk wires, row top_rules), so make returned an error after the GDS.

Clock tree and global route
---------------------------

Engine insertion at SS 257.5 ps with the late derate (242.1 ps on engine-route-6's views). The balance stopped at its second pass with a spread of 12.1 ps; the distributor's payload gate stood at 554.9 ps against 555.3 to 567.4 ps for the other groups. Hold repair found 1,054 endpoints and inserted 1,516 hold buffers; slack after the stage +12.05 ps setup and +10.00 ps hold, 240,806 um2 (77%).

Global route: no overflow (17.79%), 1,367,387 um; repair inserted 725 buffers in 356 nets, resized 245 cells and inserted 37 hold buffers:

::

    slow  setup WNS      8.7 ps  TNS        0.0 ps  hold WNS     28.2 ps  TNS        0.0 ps
    fast  setup WNS    192.6 ps  TNS        0.0 ps  hold WNS     10.0 ps  TNS        0.0 ps

Detailed route and first ECO round
----------------------------------

No marker after nine passes (24,438, 5,074, 3,895, 214, 34, 2, 1, 1, 0), 26 minutes. On its extraction, with the reset margin:

::

    slow  setup WNS    -59.5 ps  TNS    -1004.7 ps  hold WNS     19.4 ps  TNS        0.0 ps
    fast  setup WNS    155.7 ps  TNS        0.0 ps  hold WNS    -11.5 ps  TNS      -26.4 ps
    ECO: 169 flavour swaps; worst setup slack 10.4 ps, worst hold slack 5.2 ps, 35 pins over their slew limit, SLVT 10.5% of 52491 cells

Slew repair inserted 139 buffers in 139 nets and resized 11 cells; 150 new or resized cells. The route of every net, clock nets too, reached no marker in its thirteenth pass (24,495, 5,184, 4,502, 425, 109, 29, 26, 26, 4, 2, 1, 1, 0), 32 minutes. On its extraction:

::

    slow  setup WNS      5.3 ps  TNS        0.0 ps  hold WNS     23.2 ps  TNS        0.0 ps
    fast  setup WNS    149.1 ps  TNS        0.0 ps  hold WNS      3.4 ps  TNS        0.0 ps

Second ECO round
----------------

With the reset margin the round read -4.1 ps of setup before its swaps, on the engines' reset paths:

::

    ECO: round 2, on the first round's routed database and its extraction; flavour swaps, then repair with the changed nets routed again
    ECO: worst setup slack -4.1 ps, worst hold slack 3.4 ps, 1 pins over their slew limit
    ECO: 8 flavour swaps; worst setup slack 15.5 ps, worst hold slack 5.2 ps, 1 pins over their slew limit, SLVT 10.5% of 52630 cells
    [INFO RSZ-0038] Inserted 20 buffers in 19 nets.
    ECO: 20 new or resized cells, 39 nets routed again

The route of the 39 nets reached no marker in six passes (807, 39, 28, 10, 2, 0), 9 minutes; 1,303,679 um and 545,556 vias after it.

Final views
-----------

The final report reads sign-off's constraints alone:

::

    cti_top final, func mode, extracted parasitics
    slow  setup WNS     16.4 ps  TNS        0.0 ps  hold WNS     26.7 ps  TNS        0.0 ps
    fast  setup WNS    149.4 ps  TNS        0.0 ps  hold WNS      5.2 ps  TNS        0.0 ps
    Design area 240958 um2 77% utilization.

Rules report: 379 clock-trunk wires off M6-M7 beyond pin access (2,725 pin-access shapes counted apart), no shape on a reserved M7 track, padding on all 2,602 padded cells.

.. image:: top-route-5.png
   :alt: cti_top after top-route-5: eight engines in two mirrored rows around the spine, signal wires by layer
