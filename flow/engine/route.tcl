# cti_engine detailed route on M1 to M6, antenna check and filler cells

source flow/common/kit.tcl
source flow/engine/settings.tcl
source flow/engine/back_end.tcl
source flow/engine/routing.tcl
require_env {PLATFORM_DIR INPUT_ODB OUTPUT_ODB SDC_FILE REPORT_DIR}

read_db $::env(INPUT_ODB)
read_engine_corners $engine_macros
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_engine_rc
source $::env(PLATFORM_DIR)/rules.tcl

if {![grt::have_routes]} {
  error "the database holds no global route"
}

# The layers are those of the rules (set_routing_layers), and the guides
# keep each net on them; M1 serves only to reach the cells' pins
detailed_route -output_drc $::env(REPORT_DIR)/5_2_route_drc.rpt \
  -output_maze $::env(REPORT_DIR)/5_2_route_maze.log \
  -drc_report_iter_step 10 -verbose 1

# ASAP7 states no antenna rules, so the check is expected to be empty.
# Should it find a net, the wire is split by jumpers, since the kit has no
# diode cell.
if {[check_antennas -report_file $::env(REPORT_DIR)/5_2_route_antennas.txt]} {
  repair_antennas -jumper_only
  detailed_route -output_drc $::env(REPORT_DIR)/5_2_route_drc.rpt -verbose 1
  check_antennas -report_file $::env(REPORT_DIR)/5_2_route_antennas.txt
}

# The routed database is kept before the filler step, so that a failure
# after this point costs no second route
write_db [file rootname $::env(OUTPUT_ODB)]_unfilled.odb

# Filler in every free site, so that every row is continuous; taps stay
filler_placement $filler_masters
global_connect
if {[catch {check_placement -verbose} message]} {
  error "placement is not legal: $message"
}
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

write_db $::env(OUTPUT_ODB)
