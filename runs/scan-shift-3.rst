scan-shift-3: scan flush, SLVT share and rules reports on top-route-2
=====================================================================

``make check-scan-shift`` and ``make check-slvt`` on the final databases of engine-route-3 (after its flavour-swap ECO) and top-route-2 (after its ECO), and ``scripts/rules_report.sh`` on both (commit e21c540 for the scripts):

::

    scan_shift cti_engine: 4 chains, 7203 flops, 0 mismatches in 1897 shift cycles (limit 0) PASS
    cti_top: 9934 of 2145848 cells carry the chains, their clocks or scan enables
    scan_shift cti_top: 9 chains, 65884 flops, 0 mismatches in 9077 shift cycles (limit 0) PASS
    slvt_share cti_engine: 20.4% SLVT (limit 35%) PASS
    slvt_share cti_top: 15.8% SLVT (limit 35%) PASS

The rules report now counts wires off the trunk layers that are pin access (1 um or less, within 1 um of a pin of the net) apart from trunk runs on another layer (commit 31ddf4c). Both levels still fail on the trunk layers; the reserved M7 tracks and the padding hold:

::

    engine: pin access off those layers (wires of 1.0 um or less within 1.0 um of a pin of the net): 2003
    engine: trunk wires on another layer: 304
    top:    pin access off those layers (wires of 1.0 um or less within 1.0 um of a pin of the net): 2731
    top:    trunk wires on another layer: 442
    top:    shapes on or too close to a reserved track: 0
    top:    cells without a free site beside them: 0

The global router already puts these runs there: on top-route-1's tree, a first global route gave 17 of 261 trunk nets guides longer than 1.2 um on M2 to M5 (``clock_spine_centre_clk`` 191.5 um), although ``set_routing_layers -clock M6-M7`` is set and 804 clock nets are found (trial script on top-route-1's tree database). The cause was not found.

The planted run (``make top-rules-negative``) still fails as it must, with 3 violations, the trunk wire among them.
