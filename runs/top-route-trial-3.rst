top-route-trial-3: the top's new clock tree and global route on the engine's clock-tree views
=============================================================================================

While the engine was routed (engine-route-4), the top was built through placement on the abstract of the placed engine, whose LEF equals that of the routed engine, and its back end was tried in scratch runs of the flow's own stage scripts on views written from the engine's clock-tree database (``4_cts.odb``, placement parasitics). Every slack here is therefore an estimate, with the engine's insertion read from a view without routed wires (271.5 ps at SS, against 228.9 ps from the routed engine of engine-route-3). Five threads on five cores; commits 0e21a22 (tree) and 3aa4bda (global route).

An abstract written from the engine's grid database (``3_pdn.odb``) does not serve: its ``scan_enable`` pin is unbuffered there (7,598 fF), and placement's repair stopped on it (RSZ-0090). The placed engine's view has no such pin.

Placement
---------

::

    Design area 240469 um^2 77% utilization.
    worst slack max 25.10

Clock tree
----------

Each engine is now a group of its own, and the engine's insertion is taken with the late derate of the constraints (5%). The balance ended after four passes within 14.5 ps over all groups, the eight engines within 3.4 ps of each other:

::

    engine insertion at SS 285.1 ps with the late derate of 1.05
    pass 4 column 0 registers                         604.1 ps
    pass 4 engine 0                                   605.8 ps
    pass 4 engine 4                                   607.6 ps
    pass 4 column 1 registers                         596.0 ps
    pass 4 engine 1                                   605.3 ps
    pass 4 engine 5                                   607.2 ps
    ...
    pass 4 gate u_distributor/u_payload_gate/u_cell   575.9 ps
    pass 4 spread 14.5 ps

Hold repair after the tree inserted 274 cells (1,615 in top-route-2), and the tree's report read setup +10.9 ps and hold +10.0 ps.

Global route and the clock layers
---------------------------------

Layer assignment lowers a clock net's layers for its whole length wherever its own layers are full on one edge of its route (read in the router's source and shown on a small design). A first global route of this tree, with and without resistance-aware assignment, and the guides of the 202 non-leaf clock nets below M6:

.. list-table::
   :header-rows: 1

   * - Global route
     - Non-leaf clock nets with guides below M6
     - Their guides below M6
     - Longest on one net
   * - default
     - 22
     - 1,098.4 um
     - 209.2 um (``clknet_1_1_0_u_distributor/payload_clk``)
   * - ``-resistance_aware``
     - 17
     - 149.3 um
     - 26.8 um (``clknet_0_ring_clk``)

The flow's global-route stage with each, after its repair (no overflow either way):

.. list-table::
   :header-rows: 1

   * - Global route
     - Setup at SS (ps)
     - Hold at SS / FF (ps)
   * - default
     - +0.7
     - +29.7 / +10.1
   * - ``-resistance_aware`` (kept)
     - +6.1
     - +30.4 / +10.0

Detailed route and ECO
----------------------

The detailed route reached no marker in 48 minutes, 1,309,134 um of wire. On its extracted parasitics setup was missed by 55.3 ps at SS, on the valid from a column's ingress stage through an AND4 and three wire buffers to ``u_engine_3/ingress_valid``, and hold by 1.1 ps at FF; 176 pins were over their slew limit. The ECO's flavour swaps took setup to +11.4 ps and hold to +5.9 ps; 64 slew misses were left for repair (248 buffers in 202 nets). No clock-gate copy missed setup, so the restructuring duplicated nothing.

The rules report on this route (``scripts/rules_report.sh top``) counts 385 trunk wires off M6-M7 beyond pin access (442 on top-route-2, which had the default assignment), with 2,681 pin-access shapes counted apart. The first ones listed are jogs of 0.15 to 0.4 um on M4 and M5 under the spine's M6 trunk (``clock_spine_centre_clk`` at y 194.2 um); the report lists ten, and the rest were not read.

The ECO's route of the 490 changed nets did not converge: its first pass left 17,282 markers and its second 8,758, and it then stopped with DRT-1231 on ``g_column[2].u_egress_stage/out_data[509]`` (SI); the repeated route's first pass left 17,609, and the trial was stopped there. The first marker report held 3,809 shorts and 2,853 end-of-line keep-outs, most of them in the middle of the spine (x 350 to 500 um, y 200 to 250 um) on the nets of new slew buffers in ``g_column[2].u_egress_stage``: as on the engine (engine-route-4), the ECO's slew buffers were placed where the route was already densest. top-route-2's ECO, on the default layer assignment and with 280 buffers, had routed clean in five passes.

On the final views of engine-route-4
------------------------------------

Those views came with an engine LEF that differed from the placed engine's, so the top was synthesized and placed again (240,423 um2, 77%). Its first clock tree in the flow stopped: no register on ``clk`` stood nearest column 0, and the tree script assumed one in every column. The script now skips such a column. A scratch run of the fixed script on the same placement, four threads:

::

    engine insertion at SS 244.9 ps with the late derate of 1.05
    pass 4 spread 15.6 ps
    [INFO RSZ-0032] Inserted 1587 hold buffers.
    worst slack max -73.16
    worst slack min 10.02

The worst path reported afterwards, on placement parasitics, runs from ``g_column[2].u_ingress_stage/out_engine[0]`` to ``g_engines_8.u_engine_6/ingress_valid`` (-48.9 ps in that report). The engine's view asks 196.9 ps of setup time at that pin. That is the engine's own path from ``ingress_valid`` into its ingress clock gates, which are clocked early. The engine's ingress budget and those gate-enable paths have to be looked at together, in the engine's next run. The -73.2 ps endpoint itself was not read.
