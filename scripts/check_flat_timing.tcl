# Flat timing of cti_top and its engines from both levels' netlists and parasitics

set skew_limit_ps 100.0

proc fail {message} {
  set corner [expr {[info exists ::env(CORNER)] ? " $::env(CORNER)" : ""}]
  puts "flat_timing$corner: $message FAIL"
  exit 1
}

foreach name {CORNER TOP_NETLIST ENGINE_NETLIST TOP_SPEF ENGINE_SPEF SDC_FILE REPORT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
}
set corner $::env(CORNER)
if {$corner ni {SS FF}} {
  fail "corner $corner is neither SS nor FF"
}
foreach name {TOP_NETLIST ENGINE_NETLIST TOP_SPEF ENGINE_SPEF SDC_FILE} {
  if {![file readable $::env($name)]} {
    fail "$name: cannot read $::env($name)"
  }
}
file mkdir $::env(REPORT_DIR)

# Liberty of the corner: every flavour of the kit's cells in the releases
# that the flow reads, and the memories, whose one typical view serves every
# corner
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach flavour {L R SL} {
  dict for {group release} $releases {
    read_liberty $library_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$release
  }
}
foreach memory {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
  read_liberty $library_dir/$memory.lib
}
set_cmd_units -time ps -capacitance fF

# Both levels' netlists, linked as one design
read_verilog $::env(ENGINE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design cti_top
set engines [get_cells -filter "ref_name == cti_engine" *]
if {[llength $engines] == 0} {
  fail "cti_top has no instance of cti_engine"
}

# Parasitics: the top's own nets, then each engine's under its instance
read_spef $::env(TOP_SPEF)
foreach engine $engines {
  read_spef -path [get_full_name $engine] $::env(ENGINE_SPEF)
}

# The top's functional constraints, with propagated clocks
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Every loaded net must have parasitics, or it is timed as ideal. The
# report lists drivers without any, then drivers with some loads missing.
set report $::env(REPORT_DIR)/flat_${corner}_annotation.txt
report_parasitic_annotation -report_unannotated > $report
set handle [open $report]
set lines [split [read $handle] "\n"]
close $handle
set section ""
set unannotated 0
foreach line $lines {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section none
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    if {$section eq "partial"} {
      incr unannotated
      continue
    }
    if {$section ne "none"} {
      fail "unexpected line in $report: $line"
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      fail "driver $name of $report not found"
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr unannotated
    }
  } elseif {$section eq "" && [string trim $line] ne ""} {
    fail "unexpected line in $report: $line"
  }
}
if {$section eq ""} {
  fail "no parasitic annotation summary in $report"
}
puts [format "flat_timing parasitics %s: %d loaded nets without parasitics (limit 0) %s" \
  $corner $unannotated [expr {$unannotated == 0 ? "PASS" : "FAIL"}]]
set results [list [expr {$unannotated == 0}]]

# Slack over every path, inside the engines too
foreach check [expr {$corner eq "SS" ? {max min} : {min}}] {
  set name [expr {$check eq "max" ? "setup" : "hold"}]
  report_checks -path_delay $check -group_path_count 20 -digits 1 -fields {slew capacitance fanout} \
    > $::env(REPORT_DIR)/flat_${corner}_$name.txt
  set slack [worst_slack -$check]
  if {![string is double -strict $slack]} {
    fail "no $name slack at $corner"
  }
  set negative [total_negative_slack -$check]
  puts [format "flat_timing %s %s: worst slack %.1f ps, total negative slack %.1f ps (limit 0 ps) %s" \
    $name $corner $slack $negative [expr {$slack >= 0 ? "PASS" : "FAIL"}]]
  lappend results [expr {$slack >= 0}]
}

# Clock skew over every register of both levels: the spread of the late
# clock arrival at their clock pins. The memories' clock pins are not
# registers' and are left out, as in sign-off's own skew figure.
report_clock_skew -setup -include_internal_latency -digits 1 > $::env(REPORT_DIR)/flat_${corner}_skew.txt
foreach clock [get_clocks *] {
  set clock_name [get_name $clock]
  if {[llength [all_registers -fall_clock $clock_name -clock_pins]]} {
    fail "registers on the falling edge of $clock_name, which this skew figure does not cover"
  }
  set registers 0
  set arrivals {}
  set level_range {}
  foreach pin [all_registers -rise_clock $clock_name -clock_pins] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    set name [get_full_name $pin]
    lappend arrivals [list $name $arrival]
    set level [expr {[regexp {^(g_engines_8\.)?u_engine_[0-9]+/} $name] ? "engines" : "top"}]
    if {[dict exists $level_range $level]} {
      lassign [dict get $level_range $level] level_low level_high
      dict set level_range $level [list [expr {min($level_low, $arrival)}] [expr {max($level_high, $arrival)}]]
    } else {
      dict set level_range $level [list $arrival $arrival]
    }
    if {$registers == 0 || $arrival < $low} {
      set low $arrival
      set low_pin [get_full_name $pin]
    }
    if {$registers == 0 || $arrival > $high} {
      set high $arrival
      set high_pin [get_full_name $pin]
    }
    incr registers
  }
  if {$registers == 0} {
    fail "no register on clock $clock_name"
  }
  set skew [expr {$high - $low}]
  puts "$clock_name earliest at $low_pin, latest at $high_pin"
  dict for {level range} $level_range {
    puts [format "%s %s registers: arrival %.1f to %.1f ps" $clock_name $level {*}$range]
  }
  set arrivals [lsort -real -index 1 $arrivals]
  foreach entry [concat [lrange $arrivals 0 4] [lrange $arrivals end-4 end]] {
    puts [format "%s arrival %.1f ps at %s" $clock_name [lindex $entry 1] [lindex $entry 0]]
  }
  puts [format "flat_timing skew %s %s: %.1f ps over %d registers, arrival %.1f to %.1f ps (limit %.0f ps) %s" \
    $clock_name $corner $skew $registers $low $high $skew_limit_ps [expr {$skew <= $skew_limit_ps ? "PASS" : "FAIL"}]]
  lappend results [expr {$skew <= $skew_limit_ps}]
}

exit [expr {0 in $results ? 1 : 0}]
