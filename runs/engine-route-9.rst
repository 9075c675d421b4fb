engine-route-9: the engine from synthesis, with a repairing second ECO round
============================================================================

``make engine-synth engine-gds engine-abstract engine-reports`` at the engine's ten threads on cores 0-9, flow of commit 29a3852, from synthesis, since the build had to be made again on a new machine. The engine's RTL and flow up to the detailed route are those of engine-route-8, and every stage up to the first ECO round gave the same figures: 1,135 delay cells at the clock tree, 1,416 slew buffers and 248 hold buffers at the global route (+8.7 ps setup at SS, +2.3 ps hold at FF), and a detailed route without markers after seven passes (13,959, 2,887, 2,134, 48, 4, 4, 0), 45 minutes 38 seconds. The first ECO round made the same 27 new or resized cells and routed every net again in eight passes.

What changed is the second ECO round, which now repairs what its swaps leave and routes the changed nets, and starts a route that stops on DRT-1231 again in a new session:

::

    ECO: 18 flavour swaps; worst setup slack 14.5 ps, worst hold slack 3.6 ps, 2 pins over their slew limit, SLVT 18.6% of 41281 cells
    [INFO RSZ-0034] Found 5 slew violations.
    [INFO RSZ-0038] Inserted 4 buffers in 5 nets.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    ECO: 5 new or resized cells, 9 nets routed again
    [ERROR DRT-1231] Pin u_ingress/g_entry\[1\].data\[450\]$_DFF_P_/SE does not have access point
    ECO: the route stopped on 1 pins without an access point (...); their nets lose their wires and the route starts again in a new session
    ECO: the detailed route goes on from build/cti_engine/5_4_eco_resume.odb in a new session (attempt 1)

The new session routed clean in four passes (427, 216, 210, 0), 25 minutes, as engine-eco-trial-1 had at five threads. The second round took 41 minutes in all, and the make 1 hour 43 minutes from the routed database to the GDS and the abstract.

.. list-table::
   :header-rows: 1

   * - Final report (extracted)
     - engine-route-8
     - engine-route-9
   * - Setup at SS
     - +14.5 ps
     - +14.3 ps
   * - Hold at FF
     - +3.6 ps
     - +4.7 ps
   * - Pins over the slew limit at SS
     - 2
     - 2, the same
   * - Area
     - 15,688 um2
     - 15,688 um2

The two pins over the slew limit are still there, at exactly the same slews: the repair's four buffers went to other nets, within the ECO's 5% margin. The net is a two-pin net of 28 um from an OAI21x1 in SLVT (``u_adder/_6596_``) to ``u_adder/_6598_/A2``, whose routed wire carries 29 fF at SS. A probe on the final database showed ``repair_design -slew_margin 5`` counting the net as repaired while it inserted and resized nothing: it judges the net on its own estimate of the wire, not on the extracted one. A fix that buffers such nets halfway before repair is being tried (engine-eco-trial-2).

.. image:: engine-route-9.png
   :alt: cti_engine after engine-route-9's second ECO round: the final routed database, signal wires by layer
