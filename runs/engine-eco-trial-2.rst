engine-eco-trial-2: buffering the nets that repair leaves over the slew limit
=============================================================================

A scratch second ECO round on engine-route-9's first-round database (``5_3_eco.odb``) and its extraction, five threads on cores 10-14, from a copy of the flow in which ``flow/engine/eco.tcl`` defines ``eco_restructure`` for the second round. That procedure takes each net whose pins the swaps leave over the slew limit and puts a ``BUFx2`` halfway between its driver and the middle of its loads, before ``repair_design`` runs. engine-route-9 showed ``repair_design`` counting the ``u_adder/_6596_`` net as repaired while it changed nothing.

- The first try used ``insert_buffer -net ... -location ...``, which stopped with a segmentation fault in ``odb::dbBlock::makeNewInstName`` while naming the new cell. The buffer is now made in the database (``odb::dbInst_create``, a new net, the loads moved over).
- The second try buffered the one net (``ECO: 1 nets over the slew limit buffered halfway before repair``), and repair then made the same five cells as in engine-route-9: 6 new or resized cells, 11 nets routed again. The route stopped with DRT-1231 on the same scan-enable pin and went on in a new session. There the kernel's out-of-memory killer ended the waiting first session at 06:42, while the new session (18.7 GB) and the top's ECO (17.3 GB) ran. The new session ran on and routed clean in four passes (425, 214, 211, 0), and wrote its database.

The flow's final stage (``flow/engine/final.tcl``, extraction and the timing summary) then ran on that database, outside ``make``:

::

    slow  setup WNS     14.3 ps  TNS        0.0 ps  hold WNS      5.7 ps  TNS        0.0 ps
    fast  setup WNS    231.4 ps  TNS        0.0 ps  hold WNS      4.7 ps  TNS        0.0 ps
    Design area 15689 um^2 55% utilization.
    violations 0   (max slew, both corners, on the final extraction)
    u_adder/_6598_/A2 ^ 24.32:55.50 v 21.70:43.52

.. list-table::
   :header-rows: 1

   * - Final extraction
     - engine-route-9
     - engine-eco-trial-2
   * - Setup at SS
     - +14.3 ps
     - +14.3 ps
   * - Hold at FF
     - +4.7 ps
     - +4.7 ps
   * - Pins over the slew limit
     - 2 (366.1 ps and 335.5 ps at SS)
     - 0 (``u_adder/_6598_/A2`` at 55.5 ps)
   * - Router markers
     - 0
     - 0

The procedure went into the flow with this record, as it ran here but for the database and unit lookups moved ahead of its loops. No sign-off has run on this database, and the make of the engine has not run with it: the next engine build reruns both ECO rounds, since their content stamps include ``flow/engine/eco.tcl``, and then the top from the engine's changed views.
