# cti_engine ECO on the routed database (flow/common/eco.tcl)

source flow/common/kit.tcl
source flow/engine/settings.tcl
source flow/engine/back_end.tcl
source flow/engine/routing.tcl
require_env {PLATFORM_DIR INPUT_ODB INPUT_SPEF OUTPUT_ODB SDC_FILE REPORT_DIR}

read_db $::env(INPUT_ODB)
read_engine_corners $engine_macros
set ::clock_tree_built 1
set_engine_rc
set_kit_dont_use
source $::env(PLATFORM_DIR)/rules.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(INPUT_SPEF)
}

# The SDC is read once the parasitics are in, since its port budgets count
# from the register nearest the mean clock arrival as timed when it is read
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set eco_level cti_engine
set eco_level_script flow/engine/eco.tcl
# Slew repair on extracted parasitics holds this share (%) under the limit
set eco_slew_margin 5
# The specification's clock slew at register clock pins (ps)
set eco_clock_slew 60
# Drivers of the pins over the slew limit are resized before repair adds a
# buffer, and every net is then routed again. Routing only the changed
# nets stalled at about 2,000 markers in engine-route-4, after slew buffers
# on the bank data nets among the memories' pins; in engine-route-7 it
# ended on one marker by the bottom edge after 28 passes; and in
# engine-route-8 (51 nets) it stood at 575 markers from its fourth pass to
# its thirtieth, shorts and spacing between the new nets, the kept wires
# and the supply rails, which a second route of the 18,090 signal nets
# within 3 um of them ended on again. The route of every net ended on 1 to
# 10 markers by the bottom edge in engine-route-5 and engine-route-6, where
# the hold buffers then stood twice as many as the delay cells do now;
# engine-route-8's own route of the same placement needed seven passes.
# Where the route stops or leaves markers, the database after the flavour
# swaps alone is kept (eco_fall_back), with its wires.
set eco_resize_drivers 1
set eco_route_all 1
set eco_fall_back 1
# The second round repairs what its swaps leave and routes only those nets
# again. Its swaps left one u_adder net over the slew limit at SS in
# engine-route-8 (366.1 ps against 320, engine-signoff-6); a repairing round
# on that database routed its changed nets clean in a new session
# (engine-eco-trial-1).
set eco_round2_repair 1
proc eco_global_route {} {
  dict for {layers adjustment} $::routing_adjustment {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  global_route -resistance_aware -congestion_iterations $::congestion_iterations -allow_congestion
}

source flow/common/eco.tcl
