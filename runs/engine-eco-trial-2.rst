engine-eco-trial-2: buffering the nets that repair leaves over the slew limit
=============================================================================

A scratch second ECO round on engine-route-9's first-round database (``5_3_eco.odb``) and its extraction, five threads on cores 10-14, from a copy of the flow in which ``flow/engine/eco.tcl`` defines ``eco_restructure`` for the second round. That procedure takes each net whose pins the swaps leave over the slew limit and puts a ``BUFx2`` halfway between its driver and the middle of its loads, before ``repair_design`` runs. engine-route-9 showed ``repair_design`` counting the ``u_adder/_6596_`` net as repaired while it changed nothing.

- The first try used ``insert_buffer -net ... -location ...``, which stopped with a segmentation fault in ``odb::dbBlock::makeNewInstName`` while naming the new cell. The buffer is now made in the database (``odb::dbInst_create``, a new net, the loads moved over).
- The second try buffered the one net (``ECO: 1 nets over the slew limit buffered halfway before repair``), and repair then made the same five cells as in engine-route-9: 6 new or resized cells, 11 nets routed again. The route stopped with DRT-1231 on the same scan-enable pin and went on in a new session. There the kernel's out-of-memory killer ended the waiting first session at 06:42, while the new session (18.7 GB) and the top's ECO (17.3 GB) ran. The new session ran on: 425 and 214 markers after two passes.
