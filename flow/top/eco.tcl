# cti_top ECO on the routed database (flow/common/eco.tcl)

source flow/common/kit.tcl
source flow/top/settings.tcl
source flow/top/corners.tcl
source flow/top/margins.tcl
source flow/top/names.tcl
require_env {PLATFORM_DIR INPUT_ODB INPUT_SPEF OUTPUT_ODB SDC_FILE ENGINE_LIB_SS ENGINE_LIB_FF REPORT_DIR}

read_db $::env(INPUT_ODB)
escape_stray_dividers [ord::get_db_block]
read_corners
set ::clock_tree_built 1
set_top_rc
set_kit_dont_use
source $::env(PLATFORM_DIR)/rules.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(INPUT_SPEF)
}

# The SDC is read once the parasitics are in, since its port budgets count
# from the register nearest the mean clock arrival as timed when it is read
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_engine_reset_margin

set eco_level cti_top
set eco_level_script flow/top/eco.tcl
# Slew repair on extracted parasitics holds this share (%) under the limit.
# At 5%, four of 158 repaired pins came out of the ECO's route up to 12% over
# (record top-route-1): the routed wires of the new buffers run longer than
# their global route.
set eco_slew_margin 15
# The specification's clock slew at register clock pins (ps)
set eco_clock_slew 60
# Every signal net is routed again on the ECO's global route, as on the
# engine: routing only the changed nets (490 of them, slew buffers for the
# most part) left 17,282 markers in the middle of the spine and then stopped
# with DRT-1231 (record top-route-trial-3)
set eco_route_all 1
# The second round repairs what its swaps leave and routes only those nets
# again. The swaps left a pin at 333.8 ps against the 320 ps slew limit in
# top-route-4 (top-signoff-5): a 131 um net from an AO221x2, the largest of
# its function, which needs a buffer. A few nets route where 490 did not;
# if they don't, the database after the swaps stands.
set eco_round2_repair 1
proc eco_global_route {} {
  set_global_routing_layer_adjustment $::rules_signal_layers $::routing_adjustment
  set_global_routing_layer_adjustment $::rules_clock_layers $::trunk_layer_adjustment
  global_route -resistance_aware -allow_congestion
}

source flow/top/restructure.tcl

source flow/common/eco.tcl
