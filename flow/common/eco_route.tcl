# Detailed route of an ECO round and its checks (flow/common/eco.tcl)

# Detailed route of the nets without wires. The router can stop with
# DRT-1231 on a pin of an unchanged cell next to a new one, whose net keeps
# its wire. That net loses its wire too, and the route starts again in a new
# session from the database written then: in engine-eco-trial-1 the same
# route, started again in the session that stopped, stood at 356 markers
# and more, where a new session routed clean in four passes.
proc eco_detailed_route {block} {
  file delete $::env(REPORT_DIR)/${::eco_stage}_drc.rpt
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORT_DIR)/${::eco_stage}_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter $::eco_route_iterations -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  set pins [lmap {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {set pin}]
  if {![llength $pins]} {
    error "the ECO route stopped: $message"
  }
  set attempt [expr {[info exists ::env(ECO_RESUME)] ? $::env(ECO_RESUME) + 1 : 1}]
  if {$attempt > 3} {
    error "the ECO route stopped on pins without an access point in three new sessions: [join $pins {, }]"
  }
  set released 0
  foreach pin $pins {
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set term [string range $pin [expr {[string last / $pin] + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "the ECO route stopped on pin $pin, whose cell is not in the database"
    }
    set net [[$inst findITerm $term] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr released
    }
  }
  if {!$released} {
    error "the ECO route stopped on pins without an access point whose nets had no wire left: [join $pins {, }]"
  }
  set odb [file rootname $::env(OUTPUT_ODB)]_resume.odb
  write_db $odb
  puts "ECO: the route stopped on [llength $pins] pins without an access point ([join $pins {, }]); their nets lose their wires and the route starts again in a new session"
  if {[catch {exec env ECO_RESUME=$attempt INPUT_ODB=$odb openroad -exit -no_init -threads [ord::thread_count] \
      $::eco_level_script >@ stdout 2>@ stderr} message]} {
    error "the ECO route in a new session failed: $message"
  }
  exit
}

# Markers left in the router's report (0 when it wrote none)
proc eco_markers {} {
  set report $::env(REPORT_DIR)/${::eco_stage}_drc.rpt
  if {![file exists $report]} {
    return 0
  }
  return [llength [regexp -all -inline {violation type:} [exec cat $report]]]
}

# The signal nets of the router's report: those that its markers name, and
# those with a pin on a standard cell within reach (um) of a marker
proc eco_marker_nets {block reach} {
  set nets {}
  set report [exec cat $::env(REPORT_DIR)/${::eco_stage}_drc.rpt]
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $report] {
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![string match net:* $source]} continue
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "the router's report names net $name, which is not in the database"
      }
      if {![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set reach [expr {round($reach * $dbu)}]
  set windows {}
  foreach {line x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
    lappend windows [list [expr {round($x1 * $dbu) - $reach}] [expr {round($y1 * $dbu) - $reach}] \
      [expr {round($x2 * $dbu) + $reach}] [expr {round($y2 * $dbu) + $reach}]]
  }
  if {[llength $windows] != [llength [regexp -all -inline {violation type:} $report]]} {
    error "the router's report has a marker without a readable bbox"
  }
  foreach inst [$block getInsts] {
    # A memory's outline reaches over many markers' windows, and its pins
    # tie hundreds of nets; only its nets that a marker names are taken
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x1 y1 x2 y2
      if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [lsearch -exact $nets $net] < 0} {
          lappend nets $net
        }
      }
      break
    }
  }
  return $nets
}

# The route runs eco_route_iterations iterations at most. Its last ones can
# stall on a few markers: the ECO of engine-route-5 stood at 5 to 9 markers,
# metal spacing to the supply via stacks' M3 pads by the bottom edge, from
# its 28th iteration to its 46th, stubborn-tile iterations of several
# minutes each, and had no end when the session stopped. The signal nets
# of the markers that remain lose their wires and are routed again from
# their guides, which starts the search from new paths; three rounds. In
# engine-route-5 a round on the ten nets that the markers named ended with
# ten markers on the same nets, so each round also takes the signal nets of
# every cell within reach of a marker: three, six and twelve times
# eco_marker_reach. In a first try of engine-route-7 a round at 1 um (87
# nets) ended on the same marker as the route before it, and the route is
# repeated exactly at the same thread count.
if {![info exists eco_route_iterations]} {
  set eco_route_iterations 30
}
if {![info exists eco_marker_reach]} {
  set eco_marker_reach 1.0
}
# A level that sets eco_fall_back keeps the database after the swaps alone
# when the route stops or leaves markers
proc eco_route_failed {message} {
  if {[info exists ::eco_fall_back] && $::eco_fall_back} {
    eco_keep_swapped $message
  }
  error $message
}
if {[catch {eco_detailed_route $block} message]} {
  eco_route_failed $message
}
# The database after the first route, for a look at what its markers hold
if {[eco_markers]} {
  write_db [file rootname $::env(OUTPUT_ODB)]_first_route.odb
}
foreach round {1 2 3} growth {3 6 12} {
  if {![eco_markers]} break
  set nets [eco_marker_nets $block [expr {$growth * $eco_marker_reach}]]
  if {![llength $nets]} {
    break
  }
  set names [lmap net [lrange $nets 0 9] {$net getName}]
  puts "ECO: [eco_markers] router markers left; their [llength $nets] signal nets within [expr {$growth * $eco_marker_reach}] um are routed again (round $round), among them [join $names {, }]"
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {[catch {eco_detailed_route $block} message]} {
    eco_route_failed $message
  }
}
if {[check_antennas -report_file $::env(REPORT_DIR)/${eco_stage}_antennas.txt]} {
  repair_antennas -jumper_only
  if {[catch {eco_detailed_route $block} message]} {
    eco_route_failed $message
  }
  check_antennas -report_file $::env(REPORT_DIR)/${eco_stage}_antennas.txt
}
# The router writes its marker report only when markers remain
set markers [eco_markers]
if {$markers} {
  eco_route_failed "the ECO route left $markers router markers"
}
filler_placement $filler_masters
global_connect
if {[catch {check_placement -verbose} message]} {
  eco_route_failed "placement is not legal: $message"
}
if {![design_is_routed]} {
  eco_route_failed "the design has unrouted nets"
}

write_db $::env(OUTPUT_ODB)
