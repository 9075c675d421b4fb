engine-route-3: detailed route with the tree's cells on the M5 straps, and the ECO on it
=========================================================================================

The engine was taken from its placement through the clock tree, global route and detailed route with the flow of commit 9470bd5 (M5 straps every 2.16 um, the tree's leaves on the trunk layers, every clock buffer and clock gate centred on its nearest M5 strap), on twelve cores. The detailed route was started again from the stage's global route after the session stop, and repeated the markers of the first attempt pass for pass.

Clock tree and global route, from the stage logs:

::

    [INFO RSZ-0032] Inserted 1800 hold buffers.
    clock cells centred on an M5 strap: 705 of 707
    [INFO RSZ-0032] Inserted 140 hold buffers.
    slow  setup WNS      4.7 ps  TNS        0.0 ps  hold WNS      5.4 ps  TNS        0.0 ps
    fast  setup WNS    232.8 ps  TNS        0.0 ps  hold WNS      3.8 ps  TNS        0.0 ps

Global route had no overflow (27.05% usage). These slacks rest on global-route parasitics.

The detailed route reached no marker after fourteen passes, in 1 hour 48 minutes, with no antenna violation:

::

    [INFO DRT-0199]   Number of violations = 21615.
    [INFO DRT-0199]   Number of violations = 5660.
    [INFO DRT-0199]   Number of violations = 4310.
    [INFO DRT-0199]   Number of violations = 917.
    ...
    [INFO DRT-0199]   Number of violations = 121.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 16:03:54, elapsed time = 01:48:28, memory = 16127.16 (MB), peak = 20313.85 (MB)
    Total wire length = 424866 um.
    [INFO ANT-0002] Found 0 net violations.

On the extracted parasitics of the route, setup is missed at SS and hold at both corners, and 63 pins exceed their slew limit:

::

    cti_engine 5_2_route, func mode, extracted parasitics
    slow  setup WNS    -38.2 ps  TNS     -215.7 ps  hold WNS     -5.4 ps  TNS       -5.4 ps
    fast  setup WNS    232.3 ps  TNS        0.0 ps  hold WNS     -1.7 ps  TNS      -15.1 ps

The worst setup path runs from ``u_ingress/read_pointer[1]`` through a chain of fanout buffers of the template read multiplexers (slews of 145 to 155 ps on nets of 26 to 32 loads) to ``u_ingress/template_word[37]``. Global-route parasitics had read this path 43 ps faster.

ECO
---

The ECO round repaired slew with 215 buffers in 115 nets, setup with four threshold-voltage swaps (+1.7 ps on its estimate) and hold with 107 buffers (+5.0 ps), then routed 555 nets again around 333 new or resized cells:

::

    ECO: worst setup slack -38.2 ps, worst hold slack -5.4 ps, 63 pins over their slew limit
    [INFO RSZ-0038] Inserted 215 buffers in 115 nets.
    [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
    [INFO RSZ-0032] Inserted 107 hold buffers.
    ECO: 333 new or resized cells, 555 nets routed again
    [ERROR DRT-1231] Pin u_packer/u_lines/bank_data\[330\]$_DFF_P_/SE does not have access point

The router stopped with DRT-1231 on a pin of an unchanged flop, ten minutes into its first pass. The ECO now routes the net of such a pin again and repeats the route (commit ebc227f). In the repeated route the first pass left 8,606 markers and took 19 minutes, as long as the first pass of the full route, and the third pass stopped with DRT-1231 on another unchanged flop (``u_bounds/u_ceiling/fine_1[1]``, pin D):

::

    [INFO DRT-0199]   Number of violations = 8606.
    [INFO DRT-0267] cpu time = 03:29:10, elapsed time = 00:19:29, memory = 18800.22 (MB), peak = 22075.98 (MB)
    [INFO DRT-0199]   Number of violations = 3859.
    [ERROR DRT-1231] Pin u_bounds/u_ceiling/fine_1\[1\]$_SDFF_PP1_/D does not have access point

The third attempt did not converge, and was stopped after eight passes:

::

    [INFO DRT-0199]   Number of violations = 9213.
    [INFO DRT-0199]   Number of violations = 4469.
    [INFO DRT-0199]   Number of violations = 4358.
    [INFO DRT-0199]   Number of violations = 3959.
    [INFO DRT-0199]   Number of violations = 3923.
    [INFO DRT-0199]   Number of violations = 3916.
    [INFO DRT-0199]   Number of violations = 3911.
    [INFO DRT-0199]   Number of violations = 3908.

The same ECO on the top's trial route (top-route-trial-2) fell from 4,859 markers to 148 in two passes. A marker count that stays near 3,900 while the router rips up and reroutes suggests shapes that no reroute can move. The suspected cause: the ECO joined its new cells to the supply nets only after the route, so that the supply pins of the 333 new and resized cells stood unconnected on the rails and beside the via stacks of the M5 straps while the router ran; the global-route stage joins them before its database is written. The marker report was not reached in that attempt. A run with the pin-access step before the ECO's global route, as in the global-route stage, repeated the first pass (9,294 markers) and was stopped for the next change: the ECO now joins new cells to the supply nets before the route and writes the marker report after every pass (commit daee91a).

With that change (same repair, 333 new or resized cells), the first pass again left 9,294 markers, and the second 1,196 where the stalled attempt had left 3,859 and 4,469:

::

    [INFO DRT-0199]   Number of violations = 9294.
    [INFO DRT-0199]   Number of violations = 1196.
    [ERROR DRT-1231] Pin u_bounds/u_ceiling/fine_1\[1\]$_SDFF_PP1_/D does not have access point

The marker report after the second pass (387 metal spacing, 313 shorts, 295 end-of-line keep-outs, 79 cut spacing, 68 end-of-line spacing, 47 rechecks, 7 cut shorts) is spread over the die, 356 of the markers against a supply rail or strap, none gathered at one place. The third pass stopped with DRT-1231 on the same flop pin as before, and the route was repeated with that net released. The repeated route fell from 10,484 markers to 2,391 in two passes and then stalled at 1,205 after its ninth pass (1,292, 1,218, 1,210, 1,205, 1,205), and was stopped. Its marker report is much like that of the first attempt (388 metal spacing, 321 shorts, 295 end-of-line keep-outs). The densest 10 x 10 um bin, at x 60 to 70 um and y 20 to 30 um, holds 159 markers on M2 to M4, on the supply nets, nets of ``u_bank_0`` and of ``u_ingress`` and an ``u_ingress`` clock leaf; the next bins lie at x 40 to 50 um, y 0 to 20 um. Both lie in the south-west, between the east edge of the memory ``u_bank_0`` (x 33.8 um) and the west edge of ``u_offsets`` (x 83.6 um). Why the router cannot clear them there has not been found yet; the place of the ECO's new cells against the memories' pins is the first thing to look at. No final database of this route has been written, and the engine has not been judged by sign-off again.

ECO by threshold flavour swaps (commits ba79441 and 4633608)
-------------------------------------------------------------

The ECO now first swaps cells to another threshold flavour of the same cell, whose outline and pins are the same, so that no cell moves and no wire changes: every cell of a path under 10 ps of setup slack and the driver of every pin over its slew limit to SLVT, the driver of every register clock pin over 60 ps at SS to SLVT, and every cell of a path under the 5 ps hold margin one flavour slower where its own setup slack is at least 40 ps. New cells are added only for what the swaps leave. On this routed database (12 cores):

::

    ECO: worst setup slack -38.2 ps, worst hold slack -5.4 ps, 63 pins over their slew limit
    ECO: 5 register clock pins over 60 ps at SS
    ECO: 5 register clock pins read over 60 ps at SS after the swaps; sign-off judges that limit at TT
    ECO: 197 flavour swaps; worst setup slack 5.2 ps, worst hold slack 2.0 ps, 0 pins over their slew limit, SLVT 18.5% of 41225 cells
    ECO: hold is met but 3.0 ps short of its margin; no cell is added for that, since the routed database's wires stay as they are only without new cells
    ECO: the swaps meet setup, hold and slew; no cell moves and no wire changes

The final stage's report on parasitics extracted again from the swapped database (``build/cti_engine/reports/6_final_timing.txt``):

::

    cti_engine final, func mode, extracted parasitics
    slow  setup WNS      5.2 ps  TNS        0.0 ps  hold WNS      7.9 ps  TNS        0.0 ps
    fast  setup WNS    232.3 ps  TNS        0.0 ps  hold WNS      2.0 ps  TNS        0.0 ps

Hold at FF stays 3.0 ps short of the ECO's own 5 ps margin, which was set for flat timing across the hierarchy; the shortest paths are input ports through two R-flavour buffers, which no swap slows further. The clock-pin swap was added after engine-signoff-2 read 60.7 ps of clock slew at TT on five pins of one ``u_packer/u_lines`` leaf; the leaf buffer's swap took those pins from 63.6 to 61.9 ps at SS in a trial session. The engine's timing views written from this database were byte for byte those written before the clock-pin swap, so the top's clock tree did not have to be built again.

The ECO's earlier form, repair with new cells and a route of the changed nets, is kept for what swaps cannot mend, and stalled on this database as told above; its cause has not been found.
