top-route-1: the top's route of record on the engine's final views
==================================================================

``make top-route`` (eight cores, ``STAGE_THREADS=8``) on commit 4633608, with the engine's views written from its final database (engine-route-3 after its flavour-swap ECO). The engine's LEF changed against the clock-tree views, so the top was built again from synthesis; synthesis, floorplan, grid and placement took 15 minutes, the clock tree 4, global route 10 and detailed route 58.

.. image:: top-route.png

The routed top after its ECO (``make build/cti_top/reports/final.png``): eight engines in two mirrored rows, the spine's routing between them.

Clock tree and global route
---------------------------

Hold repair after the tree inserted 1,616 delay cells and buffers, and global route 37 more. Global route had no overflow:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2326455        632439           27.18%             0 /  0 /  0
    M3             2903815        285794            9.84%             0 /  0 /  0
    M4             2217647        563124           25.39%             0 /  0 /  0
    M5             2146562        442150           20.60%             0 /  0 /  0
    M6             1769074        321793           18.19%             0 /  0 /  0
    M7             1271849          5094            0.40%             0 /  0 /  0
    Total         12635402       2250394           17.81%             0 /  0 /  0

On global-route parasitics (``build/cti_top/reports/5_1_grt_timing.txt``):

::

    cti_top 5_1_grt, func mode, global-route parasitics
    slow  setup WNS   -108.4 ps  TNS     -193.1 ps  hold WNS     28.5 ps  TNS        0.0 ps
    fast  setup WNS     95.7 ps  TNS        0.0 ps  hold WNS     10.0 ps  TNS        0.0 ps

The worst path runs from the port ``ingress_valid`` (380 ps after its reference register's clock, which arrives at 562 ps) through ``u_distributor`` and two wire buffers to the enable of ``clone_1_u_distributor/u_payload_gate/u_cell``, a copy of the distributor's payload clock gate that the tree builder made to split its 1,028 registers. The copy's clock pin is reached at 344 ps through ``clock_large_gate_0``, 120 ps before the original ingress-stage gates behind their delay chains (466 ps), and its setup time is 62 ps. Repair after the tree had taken this path from -221.9 to -98.5 ps.

Detailed route
--------------

The router reached no marker in eight passes:

::

    [INFO DRT-0199]   Number of violations = 20900.
    [INFO DRT-0199]   Number of violations = 3731.
    [INFO DRT-0199]   Number of violations = 2929.
    [INFO DRT-0199]   Number of violations = 134.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1293999 um.
    Total number of vias = 444735.
    [INFO DRT-0267] cpu time = 06:15:53, elapsed time = 00:57:41, memory = 7568.11 (MB), peak = 8998.51 (MB)
    [INFO ANT-0002] Found 0 net violations.

Extraction of the routed top first failed: the SPEF named the gate copies with a bare divider (``clone_1_u_distributor/u_payload_gate/u_cell``), which the reader took for a path through a module instance (STA-1648, STA-1650), and the stage stopped on those warnings. The divider in such names is now escaped before extraction (commit 4d17b2b). On the extracted parasitics (``build/cti_top/reports/5_2_route_timing.txt``), setup came out 74 ps better than at global route:

::

    cti_top 5_2_route, func mode, extracted parasitics
    slow  setup WNS    -34.0 ps  TNS      -82.6 ps  hold WNS     24.7 ps  TNS        0.0 ps
    fast  setup WNS    164.6 ps  TNS        0.0 ps  hold WNS      2.3 ps  TNS        0.0 ps

The worst setup path now ends at the engine ``u_engine_0``, from ``g_column[0].u_ingress_stage/out_engine[1]``. 251 pins exceed the 320 ps slew limit, the worst 481 ps at the D pins of ``g_column[0].u_egress_stage/out_data`` registers.

ECO
---

The ECO (commit 4d17b2b, 14 cores) swapped 138 cells between threshold flavours, which left setup at -18.0 ps on one endpoint and 154 pins over the slew limit, and then repaired slew with 158 buffers in 139 nets; setup repair found nothing to do on its one endpoint. The route of the 296 changed nets reached no marker in five passes and 25 minutes:

::

    ECO: worst setup slack -34.0 ps, worst hold slack 2.3 ps, 251 pins over their slew limit
    ECO: 138 flavour swaps; worst setup slack -18.0 ps, worst hold slack 5.2 ps, 154 pins over their slew limit, SLVT 10.9% of 51456 cells
    [INFO RSZ-0038] Inserted 158 buffers in 139 nets.
    [WARNING RSZ-0075] makeBufferedNet failed for driver u_distributor/_1036_/Y
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0033] No hold violations found.
    ECO: 158 new or resized cells, 296 nets routed again
    [INFO DRT-0199]   Number of violations = 7508.
    [INFO DRT-0199]   Number of violations = 153.
    [INFO DRT-0199]   Number of violations = 111.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

On parasitics extracted again from the final database (``build/cti_top/reports/6_final_timing.txt``):

::

    cti_top final, func mode, extracted parasitics
    slow  setup WNS    -29.8 ps  TNS      -29.8 ps  hold WNS     24.9 ps  TNS        0.0 ps
    fast  setup WNS    170.5 ps  TNS        0.0 ps  hold WNS      5.0 ps  TNS        0.0 ps

The one failing endpoint is the enable of the gate copy ``clone_1_u_distributor/u_payload_gate/u_cell`` from ``ingress_valid``, as at global route: the port's 380 ps count from a register clocked at 570 ps, while the copy's clock pin is reached at 369 ps, so the enable logic (an AND3, an inverter, a NAND2 and two wire buffers to the copy's place, 283 ps) has about 200 ps less than a register behind the gate would have. Between the swaps' estimate and the final report the path lost 11.8 ps; the path was not compared stage by stage. Four pins remain over the slew limit, the worst 359.9 ps at ``g_column[0].u_egress_stage/out_data[38]``. SLVT is 20.4% of the engine's cells and 16.1% of the top's (own check on both final databases).
