top-signoff-2: sign-off of the routed top of top-route-2
========================================================

``signoff run signoff/cti_top.toml -j 14`` on the final database of top-route-2 after its second ECO (commit 99d18bd; pending rows as in commit e21c540). The run took 2 hours 2 minutes on 14 cores. Its verdict: ``SIGNOFF OPEN cti_top (not signed off): 27 passed; open: electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults``.

Passed, among others: equiv and rtl (6 of 6 each, with the engines' scan inputs held low), slack (36 of 36; setup +9.97 ps and hold +4.07 ps in the run's figures), clocks (16 of 16, port skew included), ir (2 of 2: VDD 0.55%, VSS 0.74% against 1.7%, with the engine's supply pins in segments), lvs, drc, routing, gatesim, power (658.09 mW), crossings, macros, grid and corners.

Open, each in ``signoff/pending``:

- electrical: 7 of 13 items; slew at SS in both modes, two pins over 320 ps: ``eco_enable_3/B`` at 548.9 ps (also over at TT and FF, 543.6 and 543.1 ps) and ``g_column[0].u_egress_stage/out_data[482]`` D at 339.7 ps, as in the flow's final report (top-route-2).
- levels: the engine's own run (engine-signoff-3) is OPEN on its VSS drop.
- record: no row in ``runs/signoff.csv`` until a passing run.
