top-route-trial-4: the top's back end on the engine's final views of engine-route-4
==================================================================================

The flow's own stage scripts of commit 8db4971 (tree, global route, detailed route, extraction, ECO, final views), run by hand into a scratch folder from the top's placement on the abstract of engine-route-4 (``build/cti_top/4_place.odb``), with that run's final LEF and Liberty views. Five threads on five cores, while the engine's next run (engine-route-5) held the other ten. The engine views are those of the routed engine, but not of the engine that this commit builds, so every figure below stands for the top's flow and not for a hand-off.

Clock tree
----------

The tree stage's hold repair now keeps 100 ps of setup margin, and rebuilds the enable logic of any clock-gate copy that misses setup beside the copy (``flow/top/restructure.tcl``, shared with the ECO). Three minutes:

::

    engine insertion at SS 244.9 ps with the late derate of 1.05
    pass 4 spread 15.6 ps
    [INFO RSZ-0032] Inserted 1587 hold buffers.
    cts_enable: enable of clone_1_u_distributor/u_payload_gate/u_cell from 3 duplicated cells beside it
    cts_enable: 3 cells duplicated for the enables of gate copies
    worst slack max 11.44
    worst slack min 10.02

The same placement had read -73.2 ps after this stage with the setup margin at 0 (top-route-trial-3): the hold repair had put an HB4xp67 (70 ps at FF, 169 ps at SS) on the stem from ``g_column[2].u_ingress_stage/out_engine[0]`` that also feeds an engine's ``ingress_valid``. With the margin of 100 ps one endpoint was left, the distributor's gate copy, at -54.1 ps from ``ingress_valid`` through two wire buffers; the restructuring took it to +11.4 ps.

Global route
------------

Nineteen minutes, no overflow, 1,359,253 um. The repair after it held slew 25% under the limit (10% before) and found 665 slew violations, which took 870 buffers in 438 nets and 268 resized cells; setup repair had 7 endpoints, hold repair 144 buffers:

::

    [INFO RSZ-0034] Found 665 slew violations.
    [INFO RSZ-0038] Inserted 870 buffers in 438 nets.
    [INFO RSZ-0032] Inserted 144 hold buffers.
    slow  setup WNS      8.2 ps  TNS        0.0 ps  hold WNS     19.2 ps  TNS        0.0 ps
    fast  setup WNS    161.8 ps  TNS        0.0 ps  hold WNS      4.4 ps  TNS        0.0 ps

Detailed route and ECO
----------------------

The detailed route reached no marker in its ninth iteration, 46 minutes, 1,297,107 um. On its extracted parasitics:

::

    slow  setup WNS    -60.2 ps  TNS     -408.6 ps  hold WNS     21.0 ps  TNS        0.0 ps
    fast  setup WNS    176.4 ps  TNS        0.0 ps  hold WNS      2.4 ps  TNS        0.0 ps

The worst path runs from ``unit_reset_n`` through the reset's fanout buffers (slews of 120 to 150 ps on BUFx2 and BUFx3 with 18 to 32 loads) to the enable of ``u_allocator/g_arena[6].u_room_gate``, a clock gate clocked 66 ps before the register tree's leaves. The ECO's flavour swaps (115 cells) took setup to +14.2 ps and hold to +5.7 ps; slew repair then put 234 buffers in 217 nets. The ECO routed every signal net again (``eco_route_all``, new in this commit) and reached no marker in its eighth iteration, 51 minutes in all; top-route-trial-3's route of the changed nets alone had stalled at 17,282 markers.

Final views
-----------

The final stage on the ECO's database, on its own extraction:

::

    cti_top final, func mode, extracted parasitics
    slow  setup WNS     13.5 ps  TNS        0.0 ps  hold WNS     18.5 ps  TNS        0.0 ps
    fast  setup WNS    171.7 ps  TNS        0.0 ps  hold WNS      4.8 ps  TNS        0.0 ps
    Design area 240955 um^2 77% utilization.

The rules report (``scripts/rules_report.sh top``) on these final views:

::

    trunk nets: 265, leaf nets: 530
    pin access off those layers (wires of 1.0 um or less within 1.0 um of a pin of the net): 2965
    trunk wires on another layer: 317
    shapes on or too close to a reserved track: 0
    cells without a free site beside them: 0
    RULES FAIL: 317 violations

The first ten listed are jogs of 0.15 to 1.8 um on M3 and M5 under the spine's trunk, among them the nets between the tree's delay buffers (``clock_delay_20_clk`` on M3 for 1.7 um).

Flat timing
-----------

The project's flat timing script (``scripts/check_flat_timing.tcl``, SS, four threads) on these final views with the netlist written from engine-route-4's final database and its final extraction (not sign-off's per-corner extraction, which this trial had none of):

::

    flat_timing parasitics SS: 0 loaded nets without parasitics (limit 0) PASS
    flat_timing setup SS: worst slack -12.3 ps, total negative slack -12.3 ps (limit 0 ps) FAIL
    flat_timing hold SS: worst slack 18.1 ps, total negative slack 0.0 ps (limit 0 ps) PASS
    clk top registers: arrival 554.3 to 638.5 ps
    clk engines registers: arrival 539.0 to 652.3 ps
    flat_timing skew clk SS: 113.2 ps over 65831 registers, arrival 539.0 to 652.3 ps (limit 100 ps) FAIL

The setup miss runs from ``g_column[3].u_ingress_stage/out_engine[2]`` to the enable of ``u_engine_3/u_ingress/g_entry[3].u_gate``, the engine's early-clocked ingress gates (engine-signoff-4 misses on the same gates from ``reset_n``). With the engines balanced one by one the top's registers now lie inside the engines' range, and the skew is the engines' own: the earliest register is ``u_engine_0/u_ingress/slot_template[0][5]`` and the latest ``u_engine_5/u_ingress/template_word[66]``, the two ends that engine-clock-1 traces inside the engine.

The routed layout after the ECO: the spine's cells and wires between the two rows of engines, each engine drawn as its outline.

.. image:: top-route-trial-4.png

Sign-off of these views, with engine-route-4 as the engine, is run top-signoff-3.
