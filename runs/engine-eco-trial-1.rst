engine-eco-trial-1: a repairing second ECO round on engine-route-8
==================================================================

Two scratch sessions on engine-route-8's first-round database (``5_3_eco.odb``) and its extraction, ten threads on cores 10-14, outside ``make``, while top-route-5 ran. Each ran ``flow/engine/eco.tcl`` with ``ECO_ROUND=2`` from a wrapper that set ``eco_round2_repair``, which the engine's flow does not set; the second also took a copy of ``flow/common/eco.tcl`` in which that round routes every net again.

Both made the same changes: 18 flavour swaps (+14.5 ps setup, +3.6 ps hold, the two slew pins of ``u_adder/_6596_`` left), then repair inserted 4 slew buffers in 5 nets, the pins within the ECO's 5% margin included, and one hold buffer for the one endpoint under the 5 ps hold margin: 5 new cells.

- Route of the 9 changed nets: the first pass stopped on ``u_ingress/g_entry[1].data[450]$_DFF_P_/SE`` without an access point (DRT-1231), the same pin as in engine-route-8's first ECO try, on a scan-enable net of 33 pins whose slew is 204 ps and which neither round changed. After the flow released that net, the second pass stood at 356 markers 40% through its first iteration, where engine-route-8's first try had gone on to its 575 fixed markers. The session was stopped.
- Route of every net: 19,251 and 2,842 markers after two passes; stopped about an hour in, so that the top's sign-off had the cores. Run again after the sign-offs on cores 0-9: 19,251, 2,842, 2,173, 70, 14, 12 and 12 markers in seven passes (1 hour 12 minutes from the start of the session), and stopped there.

Neither gave a database. What they show: any route of changed nets on this engine meets DRT-1231 on the same pin, and the route after the flow's release of that net has not ended clean; why the pin loses its access point was not found.

A fresh session
---------------

A third session (after this session's sign-offs, cores 10-14, five threads) ran the same repairing round up to its route, wrote the database there and stopped; a new session read that database and ran the detailed route with the flow's arguments. Before the route, 24 signal nets had no wire (the 9 that the ECO released, and 15 others), and the scan-enable net ``u_ingress/net6595`` still had its wire. The route stopped with the same error on the same pin (``u_ingress/g_entry[1].data[450]$_DFF_P_/SE``, DRT-1231). So the error does not come from a route repeated in one session. It comes in the first route of the changed nets from this database, on a pin whose net keeps its wire. Which router worker releases that net, and why the pin then has no access point, was not found.

A fourth session read the same written database, released the scan-enable net ``u_ingress/net6595`` as well before its first route, and ran the same detailed route: no DRT-1231, and no marker after four passes (444, 216, 210, 0), 31 minutes 36 seconds at five threads. The database was not written. The flow's handling of DRT-1231 releases that net only after the error, within the same session, and that route then stood at 356 to 575 markers. Releasing it before the route, or routing again from a database written after the release in a new session, is the next change to try; which of the two matters was not separated.
