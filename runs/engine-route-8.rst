engine-route-8: the engine from its clock tree with the kit's delay cells for hold repair
=========================================================================================

``make engine-route`` at the engine's ten threads on cores 0-9, flow of commit 7f35ed5, from engine-route-6's placed database. It was started late in the session and ran to the detailed route; the next session ran its extraction, ECO and final views (below).

Clock tree
----------

The same result as the scratch tree of engine-hold-trial-1, which ran the same script at five threads:

::

    cells added: 2 by design repair, 1 by setup repair, 1135 by hold repair
    slow  setup WNS     11.1 ps  TNS        0.0 ps  hold WNS      6.0 ps  TNS        0.0 ps
    fast  setup WNS    238.5 ps  TNS        0.0 ps  hold WNS      1.9 ps  TNS        0.0 ps
    Design area 15389 um^2 54% utilization.

Global route
------------

No overflow (26.38% usage), 492,119 um. Repair found 950 slew violations and inserted 1,416 buffers in 596 nets, resized 681 cells and inserted 248 hold buffers:

::

    slow  setup WNS      8.7 ps  TNS        0.0 ps  hold WNS      8.7 ps  TNS        0.0 ps
    fast  setup WNS    226.7 ps  TNS        0.0 ps  hold WNS      2.3 ps  TNS        0.0 ps
    Design area 15686 um^2 55% utilization.

engine-route-6 read +5.9 ps of setup and -4.3 ps of hold at FF at the same stage, with 2,658 hold buffers in all against 1,383 delay cells here.

Detailed route
--------------

No marker after seven passes (19,107, 3,034, 2,280, 89, 4, 4, 0), 45 minutes, 417,277 um, against 17 passes, 1 hour 14 minutes and 442,609 um on engine-route-6. Its extraction, the ECO and the final views come next.

Extraction and first ECO try (changed nets only, stopped)
----------------------------------------------------------

``make engine-synth engine-gds engine-abstract engine-reports`` at commit d280443 continued from the routed database. Before the ECO, on the route's extraction:

::

    slow  setup WNS    -12.5 ps  TNS      -31.0 ps  hold WNS     -2.4 ps  TNS       -4.6 ps
    fast  setup WNS    234.3 ps  TNS        0.0 ps  hold WNS     -4.7 ps  TNS       -6.1 ps
    ECO: worst setup slack -12.5 ps, worst hold slack -4.7 ps, 20 pins over their slew limit
    ECO: 82 flavour swaps; worst setup slack 11.9 ps, worst hold slack 3.2 ps, 6 pins over their slew limit, SLVT 18.6% of 41257 cells
    ECO: 3 driver resizes for slew; 3 pins over their slew limit remain for repair
    [INFO RSZ-0038] Inserted 21 buffers in 20 nets.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    ECO: 27 new or resized cells, 51 nets routed again

The route of the 51 nets stopped once on a scan-enable pin without an access point (DRT-1231), whose net was then routed again as well. The second route went from 1,527 markers to 575 in four passes and stayed at 575 to its thirtieth pass. The markers lay across the whole engine: 241 shorts, 153 metal spacing, 134 end-of-line keep-out and 47 others, on M2 (187) and M4 (125) most of all; 173 of them named a net that the ECO's buffers had made and 180 a clock net, and wires of clock nets that the route had not been asked to route had moved (``clknet_0_u_ingress/entry_clk[1]``: its M1-M2 via 36 nm along its pin). The first marker round then took the 18,090 signal nets within 3 um of a marker: that route went from 20,129 markers to 575 again in five passes and stayed there. The make was stopped there, 1 hour 23 minutes in; the cause of the 575 was not found. Since commit 036a542 the engine's first ECO round routes every net again.

ECO with the route of every net, final views
--------------------------------------------

``make engine-synth engine-gds engine-abstract engine-reports`` at commit 036a542 (first round routes every net again, clock nets too), ten threads on cores 0-9, from the same routed database. The first round made the same changes as the first try (82 swaps, 3 driver resizes, 21 slew buffers, 3 hold buffers; 27 new or resized cells), then routed all 39,349 nets again: no marker after eight passes (19,097, 3,005, 2,193, 67, 8, 8, 3, 0), 41 minutes 46 seconds. On its extraction:

::

    slow  setup WNS      8.2 ps  TNS        0.0 ps  hold WNS      5.5 ps  TNS        0.0 ps
    fast  setup WNS    231.6 ps  TNS        0.0 ps  hold WNS      2.6 ps  TNS        0.0 ps

The second round (swaps only):

::

    ECO: worst setup slack 8.2 ps, worst hold slack 2.6 ps, 2 pins over their slew limit
    ECO: 18 flavour swaps; worst setup slack 14.5 ps, worst hold slack 3.6 ps, 2 pins over their slew limit, SLVT 18.6% of 41281 cells
    ECO: the routed wires are kept, and what the swaps leave goes to sign-off: setup 14.5 ps, hold 3.6 ps, 2 pins over their slew limit

The final report read +14.5 ps setup at SS and +3.6 ps hold at FF, 15,688 um2 (55%). The make took 53 minutes, through the final views, the abstract and the GDS. The two slew pins are left to sign-off: the engine's second round does not repair, since its route of changed nets is the one that stood at 575 markers above.

.. image:: engine-route-8.png
   :alt: cti_engine after engine-route-8's ECO: the final routed database, signal wires by layer
