top-eco-trial-2: the second ECO round with repair, and the distributor's clock branch, on top-route-4
=====================================================================================================

Scratch sessions on top-route-4's databases with the engine views of engine-route-6, at four or five threads on cores 10-14, outside ``make``, while engine-route-8's ECO ran on cores 0-9.

The distributor's clock branch
------------------------------

A timing session read each stage's database with its own extraction (``5_2_route.spef``, ``5_3_eco.spef``, ``final.spef``), the SS and FF views and the functional constraints. The clock of ``u_distributor/out_data[145]`` arrived at SS (derated) at 535.7 ps after the detailed route and at 537.6 ps after the first ECO round, so the ECO's route of every net moved the branch by 2 ps only: the branch was early before the ECO. On the final database, derated at SS:

::

    group                                   mean     earliest  latest   registers
    distributor payload (u_distributor/out_data)  545.3   537.6   552.6     512
    u_allocator                             589.6     552.4   619.4    1816
    top registers outside a module          589.9     571.3   616.5     954
    column ingress and egress stages        582.2 to 597.7   548.3   634.6   518 to 571 each
    u_register_block                        608.5     601.7   617.2     457

The clock-tree stage asks for the payload registers 25 ps ahead of the rest (``early_groups``); its balance report read them 31.5 ps ahead at placement, and after routing they stood about 45 ps ahead of the top's other registers. Without derates the same run read ``out_data[145]`` at 512.0 ps and sign-off (top-signoff-5) at 504.8 ps against a port-register mean of 552.2 ps. The advance is now 10 ps (commit 87ce0a4). The earliest register other than the payload group is in ``u_allocator`` at 552.4 ps, and the latest flat register was in ``u_engine_5`` at 650.8 ps (checks-5): with the payload group moved later, the flat skew over both levels would be about 98.4 ps, which is an estimate from these two runs.

Second ECO round with repair
----------------------------

``flow/top/eco.tcl`` with ``ECO_ROUND=2`` and ``eco_round2_repair`` on top-route-4's first-round database (``5_3_eco.odb``) and its extraction, five threads:

::

    ECO: round 2, on the first round's routed database and its extraction; flavour swaps, then repair with the changed nets routed again
    ECO: worst setup slack 22.6 ps, worst hold slack -2.3 ps, 1 pins over their slew limit
    ECO: 88 flavour swaps; worst setup slack 22.6 ps, worst hold slack 5.2 ps, 1 pins over their slew limit, SLVT 10.8% of 52217 cells
    [INFO RSZ-0034] Found 24 slew violations.
    [INFO RSZ-0038] Inserted 26 buffers in 24 nets.
    ECO: legalisation moved 0 cells that stood before the repair, the farthest by 0.00 um
    ECO: 26 new or resized cells, 50 nets routed again

The 24 nets are the one pin over the 320 ps limit (``g_column[1].u_egress_stage/out_data[480]``, a 131 um net from an AO221x2, the largest cell of its function) and those within the ECO's 15% slew margin. The route of the 50 nets reached no marker in four passes (884, 29, 10, 0); the stage took 28 minutes. The extraction of its database then read:

::

    slow  setup WNS     31.7 ps  TNS        0.0 ps  hold WNS     24.7 ps  TNS        0.0 ps
    fast  setup WNS    179.8 ps  TNS        0.0 ps  hold WNS      5.5 ps  TNS        0.0 ps
    SLEW violations 0

This database was not signed off. The top's second round has repaired in this way since commit 87ce0a4.

Clock tree with the 10 ps advance
---------------------------------

``flow/top/cts.tcl`` of commit 87ce0a4 on the top's new placement (``make top-place`` at ten threads, unchanged placement scripts), with engine-route-6's views, five threads, scratch. The balance's last pass read the payload gate at 566.5 ps against 567.7 to 582.9 ps for the other groups (the same gate against 575.0 to 598.0 ps in top-route-4's clock tree): the other groups now need less delay to reach the payload group, which the balance counts 10 ps later than it is. Hold repair at the tree found 1,005 endpoints and inserted 1,518 hold buffers (1,042 and 1,478 in top-route-4); slack after the stage +10.3 ps setup and +10.0 ps hold, estimated from placement.

The global-route stage (``flow/top/grt.tcl``) on that tree, scratch as well: no overflow (17.81% usage), 1,360,100 um, and after its repair:

::

    slow  setup WNS      9.6 ps  TNS        0.0 ps  hold WNS     30.8 ps  TNS        0.0 ps
    fast  setup WNS    171.4 ps  TNS        0.0 ps  hold WNS     10.0 ps  TNS        0.0 ps

against +5.2 ps and +10.0 ps in top-route-4 at the same stage. These figures rest on engine-route-6's views and on parasitics estimated from the global route.
