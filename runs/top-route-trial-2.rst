top-route-trial-2: the top's detailed route with delay cells for hold, on the engine's clock-tree views
========================================================================================================

A trial, not the top's route of record. The detailed route ran on the global route of top-grt-2 (commit 1858414 for the flow, the engine's clock-tree views of the engine run of commit 9470bd5), with the top's route script of commit fa4ed9c, on three cores. Its hold repair had used the kit's delay cells: 1,228 after the tree and 57 at global route, in place of the 3,527 buffers of top-route-trial-1.

The router reached no marker after eight passes, in 2 hours 23 minutes, where top-route-trial-1 was left at 551 markers after seventeen:

::

    [INFO DRT-0199]   Number of violations = 21810.
    [INFO DRT-0199]   Number of violations = 3933.
    [INFO DRT-0199]   Number of violations = 3502.
    [INFO DRT-0199]   Number of violations = 211.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 06:42:04, elapsed time = 02:22:51, memory = 7470.80 (MB), peak = 8409.72 (MB)
    Total wire length = 1300036 um.
    Total number of vias = 462551.
    [INFO ANT-0002] Found 0 net violations.

Timing on the extracted parasitics of this route, with the engine's clock-tree views (an estimate: the final views differ):

::

    cti_top 5_2_route, func mode, extracted parasitics
    slow  setup WNS    -45.8 ps  TNS     -199.4 ps  hold WNS      8.3 ps  TNS        0.0 ps
    fast  setup WNS    139.9 ps  TNS        0.0 ps  hold WNS    -16.7 ps  TNS      -53.0 ps

The crowding behind the ingress pins that stopped top-route-trial-1 is gone with the delay cells, so the top's route of record keeps them. Setup and hold at this route are left to the ECO stage; the route of record runs on the engine's final views.
