flat-timing-2: flat timing and skew over both routed levels, on top-route-2
===========================================================================

``make check-flat-timing`` (OpenSTA, one corner a session, four threads) on the final netlists and sign-off parasitics of engine-signoff-3 and top-signoff-2 (the top of top-route-2): the top's netlist with each engine instance read as the engine's netlist and its own SPEF. The check now also prints each level's range of clock arrivals and the five earliest and latest registers.

::

    flat_timing parasitics SS: 0 loaded nets without parasitics (limit 0) PASS
    flat_timing setup SS: worst slack -1.3 ps, total negative slack -1.3 ps (limit 0 ps) FAIL
    flat_timing hold SS: worst slack 11.3 ps, total negative slack 0.0 ps (limit 0 ps) PASS
    clk top registers: arrival 530.3 to 602.6 ps
    clk engines registers: arrival 549.5 to 643.5 ps
    flat_timing skew clk SS: 113.3 ps over 65831 registers, arrival 530.3 to 643.5 ps (limit 100 ps) FAIL
    flat_timing skew ring_clk SS: 2.0 ps over 69 registers, arrival 218.9 to 220.9 ps (limit 100 ps) PASS
    flat_timing parasitics FF: 0 loaded nets without parasitics (limit 0) PASS
    flat_timing hold FF: worst slack 4.1 ps, total negative slack 0.0 ps (limit 0 ps) PASS
    clk top registers: arrival 362.5 to 408.7 ps
    clk engines registers: arrival 354.8 to 443.5 ps
    flat_timing skew clk FF: 88.7 ps over 65831 registers, arrival 354.8 to 443.5 ps (limit 100 ps) PASS
    flat_timing skew ring_clk FF: 1.7 ps over 69 registers, arrival 152.8 to 154.5 ps (limit 100 ps) PASS

Against flat-timing-1, setup went from -68.2 to -1.3 ps and the skew at SS from 167.4 to 113.3 ps; at FF the skew now passes. The one setup miss runs from ``column_reset_n[3]`` to the enable of the clock gate ``u_packer/u_lines/u_output_gate`` inside ``u_engine_7``, a path that the top's own timing reads through the engine's view.

At SS the engines' registers alone spread over 94.0 ps (549.5 to 643.5 ps): each engine's own 63.7 ps and 30 ps between engines, the latest in ``u_engine_6``. The top's earliest registers are the distributor's payload registers (``u_distributor/out_data``, 530.3 ps), which the top's tree clocks 25 ps ahead of the mean on purpose, for the hold of their input ports (``early_groups`` in ``flow/top/settings.tcl``). With them no earlier than 543.5 ps the spread would be 94.0 ps. Two changes to the top's tree follow from this, neither run yet: a smaller advance for that group, and each engine balanced on its own rather than with the engine across the spine.
