engine-route-6: the engine from its tree with the tree balanced
===============================================================

``make engine-synth engine-gds engine-abstract engine-reports`` at the engine's ten threads on cores 0-9, from the clock tree on, with the balancing step of ``flow/engine/balance.tcl`` sourced by the tree stage after its strap centring and legalization, and the ECO's wider rip-up of the nets round its last markers (commit 7cffd92). The ECO's route of every net did not end clean and was stopped; the ECO was then run again at commit d8342a5, which keeps the routed wires after the flavour swaps, and the final views and the abstract were written from it. Its sign-off is engine-signoff-5.

Clock tree
----------

Three minutes. The tree builder's tree is that of engine-route-5; the balancing then added 600 BUFx2 delay buffers, of which 558 were moved onto an M5 strap:

::

    clock cells centred on an M5 strap: 696 of 703
    clock balance round 1: registers from 240.3 to 326.6 ps at SS, 251 delay buffers added
    clock balance round 2: registers from 272.9 to 327.7 ps at SS, 246 delay buffers added
    clock balance round 3: registers from 300.2 to 327.7 ps at SS, 103 delay buffers added
    clock balance: registers from 295.9 to 327.7 ps at SS after 600 delay buffers
    delay buffers centred on an M5 strap: 558 of 600
    [INFO RSZ-0032] Inserted 151 hold buffers.
    after the tree and repair
    slow  setup WNS      1.5 ps  TNS        0.0 ps  hold WNS      6.4 ps  TNS        0.0 ps
    fast  setup WNS    237.1 ps  TNS        0.0 ps  hold WNS      1.9 ps  TNS        0.0 ps

Read on the stage's database with the script of engine-clock-1 (placement parasitics, SS), the registers' late clock arrival spans 294.7 to 328.4 ps, 33.7 ps, against 239.7 to 325.9 ps, 86.2 ps, on the same stage of engine-route-5. The earliest are now ``u_packer/u_lines/triangle_line`` registers of one gated slot and the latest ``u_packer/u_lines/bank_data``. Hold repair after the tree reported 151 inserted buffers, against 1,024 without balancing, and setup after the repair is +1.5 ps, against +9.8 ps. That message undercounts: the stage's own count on the next line of its log is ``cells added: 2 by design repair, 1 by setup repair, 1994 by hold repair``, and the database after the tree holds 1,994 cells named ``hold*`` (counted in engine-hold-trial-1). The count of 1,024 for engine-route-5 is the same message's and was not checked.

Global route
------------

No overflow (27.13% usage), 506,898 um. Repair on its parasitics found 950 slew violations and inserted 1,377 buffers in 590 nets, resized 704 cells and inserted 664 hold buffers:

::

    cti_engine 5_1_grt, global-route parasitics
    slow  setup WNS      5.9 ps  TNS        0.0 ps  hold WNS      5.8 ps  TNS        0.0 ps
    fast  setup WNS    227.5 ps  TNS        0.0 ps  hold WNS     -4.3 ps  TNS      -13.3 ps

Detailed route
--------------

No marker after 17 passes, 1 hour 14 minutes, 442,609 um:

::

    [INFO DRT-0199]   Number of violations = 26979.
    ...
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 0.
    cti_engine before the ECO, func mode, extracted parasitics
    slow  setup WNS    -39.1 ps  TNS     -744.6 ps  hold WNS     -2.9 ps  TNS       -2.9 ps
    fast  setup WNS    204.2 ps  TNS        0.0 ps  hold WNS     -5.4 ps  TNS      -87.0 ps
    ECO: worst setup slack -39.1 ps, worst hold slack -5.4 ps, 58 pins over their slew limit
    ECO: 0 register clock pins over 60 ps at SS

Read with the script of engine-clock-1 on the routed database and its extraction (SS), the registers' late clock arrival spans 298.0 to 353.8 ps, 55.8 ps, against 100.4 ps on engine-route-4's final database. The earliest are ``u_adder/g_axis[1].u_add`` registers of the ungated tree, the latest the registers behind ``u_ingress/g_entry[3].u_gate`` (318.7 to 353.8 ps). No register clock pin is over 60 ps at SS, where engine-route-5 had one.

ECO
---

The ECO of commit 7cffd92 swapped flavours, added cells and routed every net again:

::

    ECO: 471 flavour swaps; worst setup slack 11.2 ps, worst hold slack -1.0 ps, 37 pins over their slew limit, SLVT 18.0% of 42492 cells
    [INFO RSZ-0038] Inserted 38 buffers in 35 nets.
    [INFO RSZ-0032] Inserted 20 hold buffers.
    ECO: 59 new or resized cells, 40400 nets routed again
    [INFO DRT-0199]   Number of violations = 27473.
    ...
    [INFO DRT-0199]   Number of violations = 1.
    ECO: 1 router markers left; their 92 signal nets are routed again (round 1): u_ingress/net6869, ...

The route of every net reached one marker in its 30th pass (1 hour 38 minutes), an M3 spacing between ``u_ingress/net6869`` and a VDD via pad at (63.7, 7.3) um. The first reroute round took the 92 signal nets of the cells within 1 um of it. Each round is a whole detailed route, which began again at 1,655 markers and stood at five from its 17th pass to its 20th, all M3 wires against VDD or VSS via pads in x 63 to 73 um and y 5.6 to 7.3 um. That is the patch by the bottom edge, packed with ingress hold buffers, where engine-route-5's ECO stalled too. Counted on the final database, the window x 55-85 um, y 0-12 um holds 694 hold buffers, 274 input buffers and 350 scan flops among 2,127 cells, 272 um2 of cells in 360 um2. The run was stopped there, since two more rounds of about an hour each could still have ended on markers.

The ECO of commit d8342a5 keeps the routed wires after the swaps and adds no cell (``eco_keep_wires`` in ``flow/engine/eco.tcl``). The swaps are those of the first try, in three minutes:

::

    ECO: 471 flavour swaps; worst setup slack 11.2 ps, worst hold slack -1.0 ps, 37 pins over their slew limit, SLVT 18.0% of 42492 cells
    ECO: the routed wires are kept, and what the swaps leave goes to sign-off: setup 11.2 ps, hold -1.0 ps, 37 pins over their slew limit

Final views
-----------

::

    cti_engine final, func mode, extracted parasitics
    slow  setup WNS     11.2 ps  TNS        0.0 ps  hold WNS      5.2 ps  TNS        0.0 ps
    fast  setup WNS    226.9 ps  TNS        0.0 ps  hold WNS     -8.7 ps  TNS     -105.8 ps

The hold miss of the final report is on ``alloc_address`` inputs into ``u_egress/answer_address``. The SDC times each input from the register nearest the mean clock arrival (``at_mean_arrival``), and each stage picks that register when it reads the SDC, before the extracted parasitics. The ECO picked a register at 159.7 ps at FF and the final stage one at 151.9 ps, so the same input read -1.0 ps in one and -8.7 ps in the other. Sign-off, which picks it on its own parasitics, reads -0.2 ps (engine-signoff-5). Commit df46541 has the ECO, extraction and final stages of both levels read the SDC after the parasitics. Run on this final database, the engine's extraction stage then reads -0.1 ps on the same input, one endpoint, close to sign-off's figure; the top's extraction stage, run with the change on top-route-3's final database, reads +6.0 ps setup and -0.7 ps hold, as sign-off does (top-signoff-4), and 152.8 ps of setup at FF against sign-off's 153.5 ps, where its final report had read 144.1 ps.

The LEF of the abstract differs from engine-route-4's in the obstruction's left edge (0.181 um against 0.277 um), so the top is built again from its floorplan. The rules report on the final database counts 391 trunk wires off M5-M6 beyond pin access (3,697 pin-access shapes counted apart), against 398 on engine-route-4. The balancing chains' nets count as trunk nets, 333 in all against 149. The reserved tracks and padding hold.

.. image:: engine-route-6.png
