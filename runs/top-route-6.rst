top-route-6: the top from synthesis with the mended ring abort handshake
========================================================================

``make TOP_CPUS=0-9 TOP_THREADS=10 top-synth top-gds top-rules`` at flow commit 4cbde39 (RTL of 6ff32b6), on engine-route-9's views, beside the engine's sign-off. The top's RTL had changed after the freeze (record bench-3), so it was built again from synthesis rather than patched. The clock tree now matches the engines one delay step later (commit 19eb884). Synthesis to GDS took 2 hours 24 minutes.

Clock tree
----------

::

    engine insertion at SS 257.7 ps with the late derate of 1.05, matched 18.0 ps later
    pass 1 spread 162.8 ps ... pass 4 spread 15.3 ps

The balance ran all four passes and ended 0.3 ps over its 15 ps tolerance. The groups' mean arrivals at SS stand at 579.4 to 600.1 ps. The distributor's payload gate is the earliest (579.4 ps, asked to be 10 ps ahead), and the engines' groups lie at 594.8 to 598.2 ps. On top-route-5 the groups stood at 554.9 to 567.4 ps. Hold repair inserted 1,423 buffers (1,516 on top-route-5), and the stage ended at +10.15 ps setup and +10.00 ps hold.

Global route and detailed route
-------------------------------

The global route had no overflow (17.85% usage). Repair found 590 slew violations, inserted 771 buffers in 376 nets and 18 hold buffers, and read +5.2 ps setup at SS and +10.1 ps hold at FF. The detailed route reached no marker after eight passes (17,016, 3,908, 3,037, 221, 31, 6, 6, 0), 35 minutes.

ECO and final views
-------------------

On the route's extraction the top read -33.5 ps setup, -9.1 ps hold and 64 pins over the slew limit. The first round made 139 flavour swaps (+19.7 ps, +4.8 ps), then 123 slew buffers and 1 hold buffer (124 new or resized cells), and routed all 41,132 nets again in 43 minutes, ending without a marker. The second round needed one flavour swap only.

.. list-table::
   :header-rows: 1

   * - Final report (extracted)
     - top-route-5
     - top-route-6
   * - Setup at SS
     - +16.4 ps
     - +23.3 ps
   * - Hold at FF
     - +5.2 ps
     - +5.5 ps
   * - Pins over the slew limit
     - 0
     - 0
   * - Area
     - 240,958 um2 (77%)
     - 240,949 um2 (77%)
   * - Clock-trunk wires off M6-M7 (rules report)
     - 379
     - 374

The rules report finds no shape on a reserved M7 track (3,106 tracks) and a free site beside all 2,615 padded cells, and 374 clock-trunk wires off M6-M7 beyond pin access, so ``top-rules`` fails as before and the make ends with status 2 after the GDS. The own checks that need only the databases pass: SLVT 15.2% of the top's cells, engine utilization 52.00% and channels of 11.880 um.

.. image:: top-route-6.png
   :alt: cti_top after top-route-6: the final routed database, the spine between the two engine rows
