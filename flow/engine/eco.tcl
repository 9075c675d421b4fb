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

# The second round buffers each net that its swaps leave over the slew
# limit, before repair: repair_design judges a net on its own estimate of
# the wire, and after engine-route-9's second round it left the 28 um
# two-pin net of u_adder/_6596_ at 366.1 ps, whose routed wire carries
# 29 fF at SS. The buffer stands halfway between the driver and the middle
# of its loads.
proc eco_restructure {} {
  if {$::eco_round != 2} {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach driver [eco_slew_drivers] {
    foreach output [get_pins -of_objects $driver -filter "direction==output"] {
      set net [get_nets -quiet -of_objects $output]
      if {![llength $net]} continue
      set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
      if {![llength $loads]} continue
      set origin [$block findInst [get_full_name $driver]]
      set box [$origin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set load_x 0.0
      set load_y 0.0
      foreach load $loads {
        set load_box [[$block findInst [get_full_name [get_cells -of_objects $load]]] getBBox]
        set load_x [expr {$load_x + ([$load_box xMin] + [$load_box xMax]) / 2.0}]
        set load_y [expr {$load_y + ([$load_box yMin] + [$load_box yMax]) / 2.0}]
      }
      set middle_x [expr {($x + $load_x / [llength $loads]) / 2.0 / $dbu}]
      set middle_y [expr {($y + $load_y / [llength $loads]) / 2.0 / $dbu}]
      # Made in the database: insert_buffer stopped with a segmentation
      # fault while naming the new cell
      set old_net [$block findNet [get_full_name $net]]
      incr count
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eco_slew_buffer_$count]
      set new_net [odb::dbNet_create $block eco_slew_net_$count]
      foreach load $loads {
        set iterm [$block findITerm [get_full_name $load]]
        $iterm disconnect
        $iterm connect $new_net
      }
      [$buffer findITerm A] connect $old_net
      [$buffer findITerm Y] connect $new_net
      $buffer setLocation [expr {round($middle_x * $dbu)}] [expr {round($middle_y * $dbu)}]
      $buffer setPlacementStatus PLACED
    }
  }
  puts "ECO: $count nets over the slew limit buffered halfway before repair"
}

source flow/common/eco.tcl
