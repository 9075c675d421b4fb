engine-route-1: detailed route clean, lost at the filler step
=============================================================

The first detailed route of the engine ran on engine-grt-1's final global route (no overflow, setup +7.9 ps and hold -1.0 ps at FF after repair) on eight cores. The router reached no violation and the antenna check found none, and the stage then stopped in the filler step, so the routed database was not written.

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [ERROR DPL-0050] No fillers found for RVTN.

The filler list held only the LVT fillers, and the placer wants a filler of the implant beside each gap. The list now names FILLER and FILLERxp5 in all three flavours, which filled the same global-routed database in a trial (388,794 fillers, legal placement). The route stage also writes the routed database before the filler step now. A second route was started on the same database at the same thread count.

The routed layout was lost with the run, so there is no DRC, wire length or timing figure from it.
