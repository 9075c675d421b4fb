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
# Slew repair on extracted parasitics holds this share (%) under the limit
set eco_slew_margin 5
# The specification's clock slew at register clock pins (ps)
set eco_clock_slew 60
# Drivers of the pins over the slew limit are resized before repair adds a
# buffer, and only the nets of new and resized cells are routed again. The
# route of every net after 38 slew buffers and 20 hold buffers ended on 1
# to 10 markers in two runs, each time by the bottom edge, where the
# ingress hold buffers stand among the supply via stacks (engine-route-5,
# engine-route-6); that ECO timed the port budgets against another
# reference register than sign-off, which the SDC read after the
# parasitics now avoids. Routing only the changed nets stalled at about
# 2,000 markers in engine-route-4, after slew buffers on the bank data nets
# among the memories' pins; the slew misses of engine-signoff-5 are 37
# pins, most on long nets of small gates. Where the route stops or leaves
# markers, the database after the flavour swaps alone is kept
# (eco_fall_back), with its wires.
set eco_resize_drivers 1
set eco_route_all 0
set eco_fall_back 1
proc eco_global_route {} {
  dict for {layers adjustment} $::routing_adjustment {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  global_route -resistance_aware -congestion_iterations $::congestion_iterations -allow_congestion
}

source flow/common/eco.tcl
