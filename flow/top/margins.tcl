# Flow-only margin on the resets into the engines, applied by the stages
# that repair timing (clock tree, global route, ECO) after the constraints.
# Sign-off and the final report read the constraints alone.
#
# The engine's Liberty view gives reset_n a setup time of 196.5 ps at SS
# (fall), while flat timing over both routed levels reads the same path as
# if it were 230.9 ps: 280.9 ps from the pin through the engine's reset
# buffers into the clock-gate enables, 38.5 ps of gate setup, and the
# gate's clock 88.5 ps after the engine's clock pin (top-route-3 on
# engine-route-6: +17.1 ps at the top into u_engine_3/reset_n, -17.3 ps
# flat into its output-line gate). The view is written with the derate at
# 1.0, since the top derates its delay arcs again, but the top does not
# derate its setup and hold arcs; that accounts for about 18 ps of the gap
# (5% of the internal data and clock paths), and the view's ideal input
# transition for some of the rest. The path from each reset register of
# the top to the engines' reset_n is therefore held to a cycle less
# engine_reset_margin (ps) in these stages.
set engine_reset_margin 40

proc set_engine_reset_margin {} {
  set pins {}
  foreach engine [get_cells -filter "ref_name == cti_engine" *] {
    lappend pins [get_pins [get_full_name $engine]/reset_n]
  }
  if {[llength $pins] != 8} {
    error "margins: found [llength $pins] engine reset_n pins, not 8"
  }
  # The registers that start the worst setup paths into each pin
  set registers {}
  set known {}
  foreach cell [all_registers -cells] {
    dict set known [get_full_name $cell] 1
  }
  foreach path [find_timing_paths -path_delay max -to $pins -group_path_count 100 -endpoint_path_count 4] {
    set start [get_property $path startpoint]
    set cell [get_full_name [get_cells -of_objects $start]]
    if {![dict exists $known $cell]} {
      error "margins: a path into the engines' reset_n starts at [get_full_name $start], not at a register"
    }
    lappend registers $cell
  }
  set registers [get_cells [lsort -unique $registers]]
  if {![llength $registers]} {
    error "margins: no register drives the engines' reset_n"
  }
  set period [get_property [get_clocks clk] period]
  set_max_delay -from $registers -to $pins [expr {$period - $::engine_reset_margin}]
  puts "margins: [llength $registers] reset registers to the engines' reset_n held to [expr {$period - $::engine_reset_margin}] ps"
}
