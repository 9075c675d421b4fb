top-grt-1: top rebuilt to global route on the engine's clock-tree views
=======================================================================

The top was rebuilt from synthesis through global route on commit b4d780b, with the engine's views written from its clock-tree database (``build/cti_engine/4_cts.odb``) one corner a session. The stages took 7 minutes for placement, 4 for the clock tree and 17 for global route on four cores.

The tree was matched to the engine's insertion delay of 276.9 ps at SS in four passes. The spread of the groups' mean latencies fell from 176.2 ps to 13.8 ps, and hold repair after the tree needed 3,527 buffers (4,395 in top-cts-2).

::

    engine insertion at SS 276.9 ps
    pass 1 spread 176.2 ps
    pass 4 spread 13.8 ps
    [INFO RSZ-0032] Inserted 3527 hold buffers.

Global route left no overflow on any layer. The spine is the only routed area, since the engines are obstructions on M1 to M6.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2332378        627560           26.91%             0 /  0 /  0
    M6             1775759        364105           20.50%             0 /  0 /  0
    M7             1275671          8882            0.70%             0 /  0 /  0
    Total         12673616       2300874           18.15%             0 /  0 /  0
    slow  setup WNS      6.7 ps  TNS        0.0 ps  hold WNS     32.1 ps  TNS        0.0 ps
    fast  setup WNS    122.6 ps  TNS        0.0 ps  hold WNS     10.2 ps  TNS        0.0 ps

.. image:: top-grt-congestion.png

The congestion map (above, red for high use) shows the busiest part of the spine near the die's centre, where the allocator and the egress arbiter sit, and at the western end. The spine report counts the nets that cross each quarter cut against the horizontal tracks there:

::

    cut x um             M2          M4          M6    total
    198.396       472/2085    429/1563    312/1172    1213
    397.548      1049/2085    530/1563    432/1172    2011
    596.700       677/2085    350/1563    218/1172    1245

The centre cut is the busiest, with half of its M2 tracks and a third of its M4 and M6 tracks taken.

Not checked here: the engine's views come from its clock-tree database, not from the routed one, so the tree and the repairs must be done again on the final views before the top is signed off.
