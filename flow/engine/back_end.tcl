# cti_engine margins and timing set-up of the stages from the clock tree on

# Repair after the tree (ps). Hold inside a block reads a few ps worse in
# the flat view of the top than alone, so the block keeps some margin.
set setup_margin 10
set hold_margin 5

# Electrical repair at global route: slew held this share (%) under the
# limit. At 15%, 129 pins came out of the detailed route over it, up to 33%
# (engine-route-4), and the ECO's buffers for them did not route among the
# memories' pins.
set slew_margin 25

# ECO on the routed database: hold margin on extracted parasitics (ps)
set eco_hold_margin 5

# Hold repair after the tree and at global route may use the kit's delay
# cells, which the kit's list bars, as at the top. With buffers alone the
# repair added 1,994 cells after the tree and 664 at global route, 694 of
# them in the 30 x 12 um window by the bottom edge where the ECO's routes
# have stalled; with the HB delay cells it took 1,135 and 248, 300 in that
# window, and hold at FF after global route went from -4.3 to +2.3 ps
# (engine-hold-trial-1). The repair keeps hold_setup_margin (ps) of setup
# where it places a cell, since it takes a cell's delay from the hold
# corner: at the top an HB4xp67 of 70 ps at FF took 169 ps at SS.
set hold_setup_margin 100
proc repair_hold_with_delay_cells {} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin $::hold_margin -setup_margin $::hold_setup_margin
  set_kit_dont_use
}

# Liberty for SS and FF in one session, as the corners slow and fast. The
# memories have one typical view, which serves both.
proc read_engine_corners {macros} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  # The kit's FF views split a few XOR and half-adder arcs differently from
  # its SS views, which is reported once for every such arc
  suppress_message STA 1111
  define_corners slow fast
  set library_dir $::env(PLATFORM_DIR)/lib/NLDM
  set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
  # The memories' one view is read for each corner under the same library
  # name, which is reported as a duplicate and serves both
  suppress_message STA 1140
  foreach corner {slow fast} kit {SS FF} {
    foreach tag {L R SL} {
      dict for {group release} $releases {
        read_liberty -corner $corner $library_dir/asap7sc7p5t_${group}_${tag}VT_${kit}_nldm_$release
      }
    }
    foreach macro $macros {
      read_liberty -corner $corner $library_dir/$macro.lib
    }
  }
}

# The platform's layer values, with clock wires estimated as M5. The
# platform's clock value of 51 ohm/um lies far above M5 and M6, which carry
# the trunk.
proc set_engine_rc {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Worst and total slack of each corner on one line each, then the skew, the
# worst paths and the electrical violators
proc timing_summary {path title} {
  set stream [open $path w]
  puts $stream $title
  foreach name {slow fast} {
    set scene [sta::find_scene $name]
    puts $stream [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $name \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
  close $stream
  puts [exec cat $path]
  report_clock_skew -setup >> $path
  report_clock_skew -hold >> $path
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $path
  report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
}

# Parasitics of the routed wires for both corners. The kit has one set of
# extraction rules, so both corners read the same file. The extractor drops
# the router's patches, so a session that extracts writes no database
# afterwards.
proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

