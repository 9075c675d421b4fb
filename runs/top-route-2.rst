top-route-2: the top again, with the engine's supply pins in segments and strong clock gates
==========================================================================================

``make top-gds`` on the engine's final views (engine-route-3 after its ECO, the same database as for top-route-1), eleven cores (``STAGE_THREADS=11``) through detailed route and fourteen for the ECO. The engine's abstract LEF changed (its supply straps in segments, below), so the top was built again from synthesis. The clock tree ran three times before its result was kept; the trials are below. Commits: 91a6569 (abstract and grid), 4ce127e (slew margins), 96dd080 (clock tree), and the ECO of commits 4e9dc9d (first try) and 99d18bd.

.. image:: top-route-2.png

The routed top after its ECO (``flow/top/picture.tcl`` on ``build/cti_top/final.odb``).

Engine supply pins and the top's drop
-------------------------------------

In top-signoff-1 the top's drop peaked at the engines (VDD 2.89%, VSS 2.46% against the top's 1.7%). Sign-off's solver draws a hard block's current at the centre of each rectangle of its supply pins (one node per rectangle, tied to the instance's own node), and the engine's abstract gave each M6 strap as one rectangle 186 um long, so all of each engine's current left its grid in the middle of its straps. A trial outside the flow repeated sign-off's VDD analysis of top-signoff-1 on the same routed top, once with the engine's LEF as it was and once with each strap written as abutting segments of 4.32 um:

::

    LEF as written (same figure as top-signoff-1)   Worstcase IR drop: 2.02e-02 V   Percentage drop : 2.89 %
    straps in 4.32 um segments                       Worstcase IR drop: 3.61e-03 V   Percentage drop : 0.52 %

The abstract now writes each strap as segments of the engine's M5 strap pitch (2.16 um), each reaching 0.2 um into the next (commit 91a6569). With abutting segments, pdngen at the top left out 720 of the vias between its M7 straps and the engine's M6 straps, where a segment ended under a strap (PDN-0110); with overlapping segments it left out 432 without a warning. The top's grid script now counts every crossing of an M7 strap with an engine strap of its own net and adds the missing vias, as the same via:

::

    engine crossings: 52416, 432 vias added where pdngen left them out

A trial on top-route-1's floorplan compared the grids: with the added vias, the 66,316 vias between M6 and M7 are the same, by name and outline, as those of the grid built on the whole straps.

Clock tree
----------

Three trees were built on the same placement.

1. The clock gates held in place during the tree (commit 4a0da00), since the tree builder copies a gate whose registers lie in clusters farther apart than its longest wire and places the copy among them, far from the gate's enable logic. Held, the distributor's payload gate (ICGx1 from synthesis) drove its 517 registers alone: its output edge was 169 ps at SS, its clock pin stood over 400 ps ahead of its registers, and its enable from ``ingress_valid`` missed setup by 174.0 ps after the tree's repair (``report_checks`` on the tree's database, placement parasitics).
2. Large gates (over 64 registers) as ICGx5 in SLVT, copies allowed (commit 96dd080): the copy's enable missed setup by 50.1 ps after repair, against 98.5 ps in top-route-1. The gate kept three registers beside it (``u_distributor/out_engine``), clocked 60 ps ahead of the copy's 514, and those drive ports: the tree now puts delay buffers ahead of such a copy's loads (three buffers each at the distributor's gate and column 0's ingress gate).
3. A trial outside the flow copied each large gate once for every 64 of its registers (nine gates each), each copy among its cluster and the copies held for the tree builder: 56.5 ps short after repair, since the enable still ran to all nine from the distributor's logic. Not kept.

The kept tree (2) balanced its groups to 14.1 ps in four passes against an engine insertion of 228.9 ps at SS, and hold repair inserted 1,615 cells:

::

    pass 1 spread 206.6 ps
    pass 4 spread 14.1 ps
    copy u_distributor/u_payload_gate/u_cell        515.2 ps against   565.3 ps of its gate: 3 delay buffers
    copy g_column\[0\].u_ingress_stage/u_payload_gate/u_cell   522.3 ps against   576.3 ps of its gate: 3 delay buffers
    worst slack max -50.11
    worst slack min 10.01

Global and detailed route
-------------------------

Slew was repaired 10% under its limit (318 buffers in 168 nets). Global route had no overflow; setup on its parasitics was -127.8 ps at the same enable, hold +29.2 ps at SS and +10.0 ps at FF:

::

    Total         12635402       2250540           17.81%             0 /  0 /  0
    slow  setup WNS   -127.8 ps  TNS     -134.4 ps  hold WNS     29.2 ps  TNS        0.0 ps
    fast  setup WNS     57.2 ps  TNS        0.0 ps  hold WNS     10.0 ps  TNS        0.0 ps

The detailed router reached no marker in six passes and 44 minutes:

::

    [INFO DRT-0199]   Number of violations = 20829.
    [INFO DRT-0199]   Number of violations = 3885.
    [INFO DRT-0199]   Number of violations = 3172.
    [INFO DRT-0199]   Number of violations = 148.
    [INFO DRT-0199]   Number of violations = 24.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1294989 um.
    Total number of vias = 449954.
    [INFO DRT-0267] cpu time = 06:02:23, elapsed time = 00:44:22, memory = 7738.48 (MB), peak = 9493.03 (MB)
    [INFO ANT-0002] Found 0 net violations.

On extracted parasitics (``build/cti_top/reports/5_2_route_timing.txt``):

::

    cti_top 5_2_route, func mode, extracted parasitics
    slow  setup WNS   -104.4 ps  TNS     -142.4 ps  hold WNS     11.0 ps  TNS        0.0 ps
    fast  setup WNS     79.3 ps  TNS        0.0 ps  hold WNS     -6.5 ps  TNS      -27.7 ps

The worst path is the copy's enable again. The port ``ingress_valid`` and the copy (``clone_1_u_distributor/u_payload_gate/u_cell``, x 23 um) stand at the west edge, but the enable's logic stands by the original gate in the middle of the die: the port's buffer (x 1.5 um) drives an AND3 at x 158 um (164 ps with its wire), an inverter and a NAND2 at x 256 um, and two wire buffers carry the result back to x 23 um (107 ps). The copy's clock pin is reached 195 ps before the port's reference register (380 ps ahead of the port's data), which leaves 293 ps for that logic and its wires. The second path, -15.2 ps, runs from ``u_register_block/select_step`` to ``u_allocator/entry_base[19]``. Eleven cores placed the design differently from top-route-1's eight: there the same enable logic came out near enough for -29.8 ps after the ECO.

ECO
---

The ECO swapped 138 cells between threshold flavours, which met hold (+5.0 ps) and left the enable at -104.4 ps and 37 pins over the slew limit. The top's ECO now restructures before repair (commit 4e9dc9d): for each tree-builder copy of a clock gate whose enable misses setup, the cells of that path after the port's buffer (the AND3, the inverter and the NAND2; the wire buffers left out) are duplicated beside the copy, and the copy's enable taken from them. Repair then found no setup miss on its estimate and repaired slew 15% under the limit (280 buffers in 224 nets, 16 cells resized); the route of 543 nets reached no marker in five passes and 20 minutes:

::

    ECO: 138 flavour swaps; worst setup slack -104.4 ps, worst hold slack 5.0 ps, 37 pins over their slew limit, SLVT 10.7% of 51659 cells
    ECO: enable of clone_1_u_distributor\/u_payload_gate\/u_cell from 3 duplicated cells beside it
    [INFO RSZ-0034] Found 240 slew violations.
    [INFO RSZ-0038] Inserted 280 buffers in 224 nets.
    [INFO RSZ-0098] No setup violations found
    ECO: 299 new or resized cells, 543 nets routed again
    [INFO DRT-0199]   Number of violations = 9285.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 03:30:31, elapsed time = 00:19:35, memory = 14775.38 (MB), peak = 16678.70 (MB)

The final report of that first try:

::

    cti_top final, func mode, extracted parasitics
    slow  setup WNS    -51.5 ps  TNS     -243.9 ps  hold WNS     26.4 ps  TNS        0.0 ps
    fast  setup WNS    144.7 ps  TNS        0.0 ps  hold WNS      3.6 ps  TNS        0.0 ps
    eco_enable_3/B                        320.00  582.48 -262.48 (VIOLATED)
    eco_enable_1/B                        320.00  405.95  -85.95 (VIOLATED)
    wire29085/A                           320.00  399.48  -79.48 (VIOLATED)
    g_column[0].u_egress_stage/out_data[482]$_DFF_P_/D  320.00  344.10  -24.10 (VIOLATED)

The enable met, but the duplicates' other inputs had been taken straight from their drivers 150 to 240 um away. Those nets' parasitics were still the extracted ones of the old route, without the new far load, so repair saw no wire on them: the AND3's copy loaded the inverted reset of column 0 (``wire29085``), whose paths to ``u_engine_4/reset_n`` and the ``ingress_credit`` ports then missed by up to 51.5 ps, and the NAND2's copy took 582 ps of slew. The second try (commit 99d18bd) takes any such input through a buffer beside its driver.

The second try (commit 99d18bd) put three buffers (BUFx12f) beside the far drivers of the duplicates' other inputs; the rest went as in the first, and the route of 546 nets reached no marker in five passes and 21 minutes:

::

    ECO: 302 new or resized cells, 546 nets routed again
    [INFO DRT-0199]   Number of violations = 9284.
    [INFO DRT-0199]   Number of violations = 302.
    [INFO DRT-0199]   Number of violations = 160.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 03:39:14, elapsed time = 00:20:47, memory = 14780.65 (MB), peak = 16508.00 (MB)

Final report (``build/cti_top/reports/6_final_timing.txt``, extracted parasitics; 240,851 um2 with the engines, 77% of the core):

::

    cti_top final, func mode, extracted parasitics
    slow  setup WNS     14.5 ps  TNS        0.0 ps  hold WNS     26.4 ps  TNS        0.0 ps
    fast  setup WNS    185.2 ps  TNS        0.0 ps  hold WNS      4.1 ps  TNS        0.0 ps
    max slew
    eco_enable_3/B                        320.00  548.92 -228.92 (VIOLATED)
    g_column[0].u_egress_stage/out_data[482]$_DFF_P_/D  320.00  339.75  -19.75 (VIOLATED)

Setup and hold are met. Two pins stay over the slew limit. The NAND2's copy takes its other input from a buffer 250 um east (``eco_enable_side_3`` at x 272.8 um), and that buffer's new net was routed on thin layers: repair had read no parasitics for a net made after extraction, so it saw no wire there either. The register input in column 0 is one of the nets that the ECO's own slew buffers left 6% over. Both need another ECO round, on this database's extraction, or a chain of buffers along a far input in the restructuring; neither was run in this session.
