# cti_engine layout picture, small enough for the README, or the global-route congestion map

source flow/common/kit.tcl
require_env {INPUT_ODB OUTPUT_PNG}
read_db $::env(INPUT_ODB)

# The congestion map needs the global router's own grid, so the route is run
# again in this session, with the flow's layers and adjustment
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "layout"}]
if {$view eq "congestion"} {
  require_env {PLATFORM_DIR}
  source flow/engine/settings.tcl
  source flow/engine/routing.tcl
  source $::env(PLATFORM_DIR)/rules.tcl
  dict for {layers adjustment} $routing_adjustment {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  global_route -congestion_iterations $congestion_iterations -allow_congestion
}

# The view is drawn inside a short-lived GUI session, 800 pixels wide
# unless WIDTH says otherwise
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 800}]
proc draw {} {
  gui::fit
  gui::set_display_controls "*" visible false
  if {$::view eq "congestion"} {
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
  } else {
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
  }
  save_image -width $::width $::env(OUTPUT_PNG)
}
gui::show draw false

if {![file exists $::env(OUTPUT_PNG)]} {
  error "no picture written"
}
