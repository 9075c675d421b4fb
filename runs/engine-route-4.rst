engine-route-4: the engine rebuilt with its row ends kept clear, through the ECO
===============================================================================

The build folder was lost between sessions, so the engine was built again from synthesis with ``make engine-gds engine-abstract engine-reports`` at its pinned ten threads (commits e16ccde and 8c05c36). The one change to the engine's layout is in its power grid: a placement blockage keeps every cell within 1.2 um of a via stack on both rails of its row, since the clock cells at the east ends of the rows beside ``u_staging_1`` gave the VSS drop of engine-signoff-3 (record engine-ir-trial-1). End caps and taps are left out of the blockages; the first try covered them, and placement's legality check stopped on them (DPL-0033).

::

    rows with cells kept within 1.20 um of a via stack on both rails: 1284 of 1494 rows blocked in part, 725.87 um of row blocked

Synthesis took 4 minutes, floorplan, grid and placement 3, the clock tree 2, global route 21 and detailed route 80.

Clock tree and global route
---------------------------

::

    clock cells centred on an M5 strap: 696 of 703
    [INFO RSZ-0032] Inserted 1024 hold buffers.
    slow  setup WNS      9.8 ps  TNS        0.0 ps  hold WNS     14.1 ps  TNS        0.0 ps
    fast  setup WNS    241.5 ps  TNS        0.0 ps  hold WNS      2.1 ps  TNS        0.0 ps

Global route had no overflow (26.69% usage). Repair on its parasitics inserted 1,333 slew buffers in 546 nets and 35 hold buffers:

::

    slow  setup WNS     -2.6 ps  TNS       -4.2 ps  hold WNS     13.3 ps  TNS        0.0 ps
    fast  setup WNS    221.8 ps  TNS        0.0 ps  hold WNS     -2.5 ps  TNS       -2.5 ps

Detailed route
--------------

The detailed route reached no marker after fourteen passes, in 1 hour 20 minutes, with no antenna violation:

::

    [INFO DRT-0199]   Number of violations = 24687.
    [INFO DRT-0199]   Number of violations = 6542.
    ...
    [INFO DRT-0199]   Number of violations = 34.
    [INFO DRT-0199]   Number of violations = 15.
    [INFO DRT-0267] cpu time = 08:17:59, elapsed time = 01:20:10, memory = 15850.89 (MB), peak = 20035.04 (MB)
    Total wire length = 440743 um.

On its extracted parasitics:

::

    cti_engine 5_2_route, func mode, extracted parasitics
    slow  setup WNS    -14.9 ps  TNS      -64.3 ps  hold WNS      9.2 ps  TNS        0.0 ps
    fast  setup WNS    210.5 ps  TNS        0.0 ps  hold WNS     -4.2 ps  TNS       -7.6 ps

The three worst setup paths run from ``reset_n`` through its fanout buffers and an AO21 to the enable of the clock gates ``u_ingress/g_entry[0..2].u_gate`` (ICGx1, 72.5 ps of setup time, clocked 111 ps after the clock port). 129 pins were over their slew limit, up to 424.7 ps at ``u_adder/captured_position[17]`` (D).

ECO
---

The flavour swaps (172) left setup at -12.8 ps on the same clock-gate enables, hold at -1.1 ps and 37 pins over the slew limit. Repair then inserted 184 slew buffers in 116 nets and 4 hold buffers, and resized 2 cells.

First try: only the 292 changed nets routed again. The router stopped twice with DRT-1231 on pins of unchanged flops (``u_egress/g_entry[1].base[26]`` and ``u_adder/g_axis[0].u_add/exponent_1[5]``, both SE), whose nets the ECO then released. The third attempt stalled and was stopped after five passes:

::

    [INFO DRT-0199]   Number of violations = 9583.
    [INFO DRT-0199]   Number of violations = 3017.
    [INFO DRT-0199]   Number of violations = 2622.
    [INFO DRT-0199]   Number of violations = 2137.
    [INFO DRT-0199]   Number of violations = 2058.
    [INFO DRT-0199]   Number of violations = 2022.

The marker report of the fifth pass held 1,097 shorts, 558 end-of-line keep-outs and 224 metal spacing markers, most of them within 10 um of the east edge of ``u_bank_0`` and on the bank data nets and the new slew buffers' nets beside them (for example ``bank_data[62]`` against ``u_bank_0/net11541`` on M4). The same stall, at about 1,200 markers, ended the route ECO of engine-route-3.

Second try (commit ea9b0ec): the ECO routes every signal net again on its own global route (``eco_route_all``).
The second try routed every signal net again in 1 hour 29 minutes, over 31 passes, to no marker (26,768 markers after the first pass), with 442,600 um of wire. The final stage's report, on parasitics extracted from that route:

::

    cti_engine final, func mode, extracted parasitics
    slow  setup WNS     -5.7 ps  TNS       -9.6 ps  hold WNS     16.3 ps  TNS        0.0 ps
    fast  setup WNS    212.6 ps  TNS        0.0 ps  hold WNS     -3.3 ps  TNS      -14.4 ps

The route of every net undid the repair that had been made on the old extraction. Setup still misses on the enables of the three ``u_ingress`` entry clock gates from ``reset_n`` (-5.7, -2.5 and -1.4 ps). Hold misses by 3.3 ps at FF into ``u_bank_2`` from ``u_packer/u_lines/bank_data[149]``, and 28 pins are over the slew limit, up to 410.9 ps at ``u_adder/captured_position[17]`` (D). A second ECO round on this extraction would need another route of every net, about 90 minutes, and was not started in this session. The cleaner cure is in the global-route stage: repair slew with a margin large enough that no buffer has to be added after the route. Its 15% left 129 pins over the limit here.
