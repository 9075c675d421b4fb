engine-hold-trial-1: the kit's delay cells for the engine's hold repair
=======================================================================

A scratch run of the engine's clock-tree and global-route stages from engine-route-6's placed database (``4_place.odb``), at five threads on cores 10-14, outside ``make``. The stages' scripts were copies of ``flow/engine/cts.tcl`` and ``flow/engine/grt.tcl`` with one change each, the top's rule for hold repair: the kit's HB delay cells of the ``xp67`` size are freed for the repair, which takes a setup margin of 100 ps, and barred again after it. Nothing else differs from engine-route-6.

The question was whether fewer hold cells would stand by the bottom edge, in the window x 55-85 um, y 0-12 um, where the ECO's routes of engine-route-5, engine-route-6 and engine-route-7 ended on markers between M3 wires and the supply via pads. The window and the design were counted on each database by a scratch script (cells other than fillers and taps):

.. list-table::
   :header-rows: 1

   * - Database
     - Hold cells in the design
     - Cells in the window
     - Cell area in the window
     - Hold cells in the window
   * - engine-route-6, after the tree
     - 1,994 buffers
     - 2,035
     - 264.5 um2
     - 588
   * - engine-route-6, after global route
     - 2,658 buffers
     - 2,127
     - 272.2 um2
     - 694
   * - trial, after the tree
     - 1,135 delay cells
     - 1,745
     - 251.9 um2
     - 298
   * - trial, after global route
     - 1,383 delay cells
     - 1,749
     - 252.7 um2
     - 300

Timing on placement and then global-route parasitics:

::

    engine-route-6, global route
    slow  setup WNS      5.9 ps  TNS        0.0 ps  hold WNS      5.8 ps  TNS        0.0 ps
    fast  setup WNS    227.5 ps  TNS        0.0 ps  hold WNS     -4.3 ps  TNS      -13.3 ps
    Design area 15734 um^2 55% utilization.

    trial, global route
    slow  setup WNS      8.7 ps  TNS        0.0 ps  hold WNS      8.7 ps  TNS        0.0 ps
    fast  setup WNS    226.7 ps  TNS        0.0 ps  hold WNS      2.3 ps  TNS        0.0 ps
    Design area 15686 um^2 55% utilization.

The delay cells halve the hold cells and meet hold at global route, with 2.8 ps more setup. The window's cell area falls by only 7%, to 70% of its 360 um2, since a delay cell is wider than a BUFx2 and the window also holds 274 input buffers and 350 scan flops. No detailed route was run on the trial. The change was not in the flow of engine-route-7, which was already running; the flow takes it from commit 7f35ed5 (``flow/engine/back_end.tcl``). A lower placement density along the bottom edge has not been tried.
