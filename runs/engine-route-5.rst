engine-route-5: the engine from its tree on commit 9420d7e, to an ECO route that did not converge
=================================================================================================

``make engine-synth engine-gds engine-abstract engine-reports`` at the engine's ten threads on cores 0-9, from the clock tree on, with the changes of commit 9420d7e: slew held 25% under the limit at global route (15% before), resistance-aware layer assignment in the global and ECO routes, and the ECO's setup swaps taking a clock gate at a path's end to SLVT. The tree stage reproduced that of engine-route-4 exactly (same placement, same script).

Clock tree and global route
---------------------------

::

    clock cells centred on an M5 strap: 696 of 703
    [INFO RSZ-0032] Inserted 1024 hold buffers.
    slow  setup WNS      9.8 ps  TNS        0.0 ps  hold WNS     14.1 ps  TNS        0.0 ps
    fast  setup WNS    241.5 ps  TNS        0.0 ps  hold WNS      2.1 ps  TNS        0.0 ps

Global route: no overflow (26.57% usage), 494,343 um. Repair on its parasitics:

::

    [INFO RSZ-0034] Found 929 slew violations.
    [INFO RSZ-0039] Resized 656 instances.
    [INFO RSZ-0038] Inserted 1370 buffers in 577 nets.
    [INFO RSZ-0032] Inserted 412 hold buffers.
    slow  setup WNS     10.7 ps  TNS        0.0 ps  hold WNS     14.0 ps  TNS        0.0 ps
    fast  setup WNS    240.8 ps  TNS        0.0 ps  hold WNS     -1.4 ps  TNS       -2.1 ps

Detailed route
--------------

No marker after 35 passes, 1 hour 35 minutes, 426,768 um. On its extracted parasitics:

::

    cti_engine 5_2_route, func mode, extracted parasitics
    slow  setup WNS    -26.7 ps  TNS     -201.5 ps  hold WNS     14.2 ps  TNS        0.0 ps
    fast  setup WNS    232.4 ps  TNS        0.0 ps  hold WNS     -2.0 ps  TNS      -13.6 ps
    ECO: worst setup slack -26.7 ps, worst hold slack -2.0 ps, 7 pins over their slew limit

Seven slew pins after routing, against 129 in engine-route-4, where global route held slew 15% under the limit.

ECO
---

::

    ECO: 294 flavour swaps; worst setup slack 15.1 ps, worst hold slack -3.5 ps, 2 pins over their slew limit, SLVT 18.2% of 42147 cells
    [INFO RSZ-0038] Inserted 20 buffers in 17 nets.
    [INFO RSZ-0032] Inserted 41 hold buffers.
    ECO: 62 new or resized cells, 40092 nets routed again

The swaps took setup from -26.7 to +15.1 ps. The route of every signal net then ran into the same few markers twice:

- First try (commit 9420d7e): 25,946 markers after the first pass, 9 after the 28th pass (2 hours 12 minutes), then 5 to 6 from the 35th pass to the 46th, in stubborn-tile passes of several minutes each, when the session stopped.
- Second try (commit f53a52d), with the route cut at 30 passes and the nets of the markers left routed again: the same first 30 passes gave 9 markers (2 hours 41 minutes, a fifth slower than the first try with other runs on the free cores). The ten nets named in them were routed again: 160 markers after the first pass, 10 from the 13th pass to the 30th, on the same ten nets. The second round was stopped.

All markers of both tries lie in one patch by the bottom edge, x 48 to 77 um and y 3.7 to 9 um, on M2 to M4 and V3: metal spacing against the supply via stacks' M3 pads, end-of-line keep-outs and shorts, on ``ingress_data[127]``, ``bank_read_data[85]`` and buffer nets of ``u_ingress``. A 6 by 6 um window around one of them holds 504 cells, most of them BUFx2 hold buffers on the ingress ports (``hold7620``, ``u_ingress/hold7327``). The next ECO round takes also the signal nets of every standard cell within 1 um of a marker (365 nets for the five markers of the first try), not run yet.

No final views came of this run, and engine-signoff-4 stays the engine's last sign-off.
