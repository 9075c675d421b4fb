top-route-4: the top from its clock tree on engine-route-6's views, with the second ECO round and the reset margin
===================================================================================================================

``make top-synth top-gds top-rules`` at the top's fourteen threads on cores 0-13, flow of commit 3841ddf with the marker rounds of f816b74, on the abstract written from engine-route-6's final database. The engine's files were held as they stood by ``make -o`` on its abstract, its final database and its GDS, since the engine's ECO had changed since engine-route-6 and engine-route-7 had not finished; ``make`` at this commit would rebuild the engine first. The top started from its clock tree, whose stage had changed (``flow/top/margins.tcl``), and took one hour nine minutes to GDS.

Clock tree and global route
---------------------------

The tree stage gave the same tree as top-route-3 (engine insertion 242.1 ps at SS, spread 15.2 ps, 1,478 hold buffers, worst slack +10.07 ps), since the engines' reset paths met the 40 ps margin on placement parasitics without repair. Global route: no overflow (17.81%), 1,360,177 um; repair inserted 731 buffers in 390 nets, resized 277 cells and inserted 25 hold buffers:

::

    margins: 4 reset registers to the engines' reset_n held to 903.0 ps
    slow  setup WNS      5.2 ps  TNS        0.0 ps  hold WNS     31.9 ps  TNS        0.0 ps
    fast  setup WNS    172.5 ps  TNS        0.0 ps  hold WNS     10.0 ps  TNS        0.0 ps

Detailed route and first ECO round
----------------------------------

No marker after eight passes, 19 minutes, 1,293,564 um. On its extraction, with the reset margin applied:

::

    slow  setup WNS    -68.6 ps  TNS    -1822.2 ps  hold WNS     18.9 ps  TNS        0.0 ps
    fast  setup WNS    164.2 ps  TNS        0.0 ps  hold WNS    -22.6 ps  TNS      -42.7 ps
    ECO: 192 flavour swaps; worst setup slack 21.0 ps, worst hold slack -0.1 ps, 49 pins over their slew limit, SLVT 10.9% of 52030 cells

The worst hold paths ran between the ingress stages of neighbouring columns (``g_column[2].u_ingress_stage/out_engine`` to ``g_column[3]``). Slew repair then inserted 183 buffers in 167 nets and resized two cells, and hold repair inserted four buffers. The route of every signal net reached no marker in its seventh pass, 1,294,971 um; the whole ECO took 22 minutes.

Second ECO round
----------------

::

    ECO: round 2, on the first round's routed database and its extraction; flavour swaps only
    slow  setup WNS     22.6 ps  TNS        0.0 ps  hold WNS     17.3 ps  TNS        0.0 ps
    fast  setup WNS    181.2 ps  TNS        0.0 ps  hold WNS     -2.3 ps  TNS       -3.3 ps
    ECO: 88 flavour swaps; worst setup slack 22.6 ps, worst hold slack 5.2 ps, 1 pins over their slew limit, SLVT 10.8% of 52217 cells

Final views
-----------

The final report reads sign-off's constraints alone, without the reset margin:

::

    cti_top final, func mode, extracted parasitics
    slow  setup WNS     31.7 ps  TNS        0.0 ps  hold WNS     24.3 ps  TNS        0.0 ps
    fast  setup WNS    181.2 ps  TNS        0.0 ps  hold WNS      5.2 ps  TNS        0.0 ps
    Design area 240940 um^2 77% utilization.

The rules report finds 350 trunk wires off M6-M7 beyond pin access (359 on top-route-3), with 2,969 pin-access shapes counted apart; the reserved M7 tracks and the padding hold.

.. image:: top-route-4.png
