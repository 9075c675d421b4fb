top-eco-trial-1: a second ECO round, and the engines' reset paths, on top-route-3
================================================================================

Two scratch sessions on top-route-3's ECO database (``5_3_eco.odb``) with the engine views of engine-route-6, at four threads on cores 10-13, outside ``make``. Their scripts are the flow's own of the working tree that became the next commit: ``flow/top/extract.tcl`` with ``STAGE=5_3_eco``, then ``flow/top/eco.tcl`` with ``ECO_ROUND=2``, and a session that reads the same database with sign-off's constraints and ``flow/top/margins.tcl``.

Second ECO round
----------------

The extraction of the ECO's database took two minutes and the round two. Its flavour swaps alone took the one hold miss of top-signoff-4 (-0.7 ps at FF, ``allocator_arena[18]`` into a scan input) to +5.1 ps, and setup from +6.0 to +13.0 ps, with five swaps and no cell moved:

::

    ECO: round 2, on the first round's routed database and its extraction; flavour swaps only
    slow  setup WNS      6.0 ps  TNS        0.0 ps  hold WNS     17.9 ps  TNS        0.0 ps
    fast  setup WNS    152.8 ps  TNS        0.0 ps  hold WNS     -0.7 ps  TNS       -0.7 ps
    ECO: 5 flavour swaps; worst setup slack 13.0 ps, worst hold slack 5.1 ps, 0 pins over their slew limit, SLVT 10.8% of 52239 cells
    slow  setup WNS     13.0 ps  TNS        0.0 ps  hold WNS     28.2 ps  TNS        0.0 ps
    fast  setup WNS    152.8 ps  TNS        0.0 ps  hold WNS      5.1 ps  TNS        0.0 ps
    ECO: the swaps meet setup, hold and slew; no cell moves and no wire changes

This database was not signed off; the stage is now part of the flow at both levels (``5_4_eco``).

The engines' reset paths
------------------------

At the top, ``column_reset_n[3]`` reaches ``u_engine_3/reset_n`` with +17.1 ps at SS against the engine view's setup time of 196.5 ps (falling input); flat timing over the same pair (checks-4) reads -17.3 ps on the path from that register through ``u_engine_3``'s reset buffers into its output-line clock gate. Flat, the path takes 280.9 ps from the engine's pin to the gate's enable, the gate's setup is 38.5 ps and its clock arrives 88.5 ps after the engine's clock pin, which is as if the view's setup time were 230.9 ps: 34.4 ps more than the view gives.

With ``set_max_delay`` at a cycle less 40 ps from the four registers that drive the engines' ``reset_n``, the session read:

::

    margins: 4 reset registers to the engines' reset_n held to 903.0 ps
    g_engines_8.u_engine_7/reset_n (cti_engine)  982.4 1009.4  -27.0 (VIOLATED)
    u_engine_3/reset_n (cti_engine)       980.9 1003.8  -22.9 (VIOLATED)
    u_engine_5/reset_n (cti_engine)       996.2  973.0   23.2 (MET)

The constraint moves the required time by exactly the 40 ps, clock latency and the view's setup time kept, so the flow's repair stages of the top now hold these paths to it (``flow/top/margins.tcl``); sign-off and the final report read the constraints alone.
