flat-timing-1: flat timing and skew over both routed levels
===========================================================

``make check-flat-timing`` (OpenSTA, one corner a session) on the final netlists and sign-off parasitics of engine-signoff-3 and top-signoff-1: the top's netlist with each engine instance read as the engine's netlist and its own SPEF.

::

    flat_timing parasitics SS: 0 loaded nets without parasitics (limit 0) PASS
    flat_timing setup SS: worst slack -68.2 ps, total negative slack -83.4 ps (limit 0 ps) FAIL
    flat_timing hold SS: worst slack 11.3 ps, total negative slack 0.0 ps (limit 0 ps) PASS
    flat_timing skew clk SS: 167.4 ps over 65831 registers, arrival 497.4 to 664.8 ps (limit 100 ps) FAIL
    flat_timing skew ring_clk SS: 3.9 ps over 69 registers, arrival 210.2 to 214.1 ps (limit 100 ps) PASS
    flat_timing parasitics FF: 0 loaded nets without parasitics (limit 0) PASS
    flat_timing hold FF: worst slack 5.0 ps, total negative slack 0.0 ps (limit 0 ps) PASS
    flat_timing skew clk FF: 113.3 ps over 65831 registers, arrival 345.2 to 458.5 ps (limit 100 ps) FAIL
    flat_timing skew ring_clk FF: 3.5 ps over 69 registers, arrival 146.0 to 149.5 ps (limit 100 ps) PASS

The worst setup path is the top's own from ``ingress_valid`` to the enable of ``clone_1_u_distributor/u_payload_gate/u_cell`` (-68.2 ps): flat, the port's reference register is clocked at 608.8 ps against 570 ps in the top's own timing with the engines' views, so the port's 380 ps start later. The second, -15.2 ps, runs from ``egress_credit`` to ``u_egress_arbiter/credit_in``. Hold holds flat at both corners (+11.3 ps at SS, +5.0 ps at FF). The clock's arrivals at the 65,831 registers of both levels spread over 167.4 ps at SS and 113.3 ps at FF, over the 100 ps limit; the reports (``build/checks/flat_timing/flat_SS_skew.txt``) were not yet read register by register to tell the engines' spread from the top's.
