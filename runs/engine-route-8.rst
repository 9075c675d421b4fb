engine-route-8: the engine from its clock tree with the kit's delay cells for hold repair (to detailed route)
=========================================================================================================

``make engine-route`` at the engine's ten threads on cores 0-9, flow of commit 7f35ed5, from engine-route-6's placed database. It was started late in the session and ran to the detailed route; its extraction and ECO have not run.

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
