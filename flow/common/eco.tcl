# ECO round on a routed database, shared by both levels. First each cell on
# a failing path or slew limit is swapped to another threshold flavour of the
# same cell, whose outline and pins are the same, so that no cell moves and
# no wire changes. Only what the swaps leave is repaired with new or resized
# cells on extracted parasitics, and the changed nets are then routed again.
#
# The level's script has read the database, both corners, the constraints,
# its wire values and the extracted parasitics of each corner, and sets
# eco_level, eco_level_script (its own path), eco_hold_margin (ps),
# eco_slew_margin (%), eco_clock_slew (ps) and filler_masters, and the
# procedure eco_global_route, which routes every net globally with the
# level's layer adjustments. It may set
# eco_route_all, eco_keep_wires, eco_resize_drivers or eco_fall_back, and
# define eco_restructure, which changes logic ahead of repair.
#
# A second round (ECO_ROUND=2) runs on the first round's database and its
# own extraction, and swaps flavours first. It takes what the first round's
# route leaves, which the first round cannot see (top-route-3 missed hold
# by 0.7 ps on one input after its route of every net). What the swaps
# leave stays for sign-off, with no cell moved and no wire changed, unless
# the level sets eco_round2_repair: then it is repaired with new cells, only
# the changed nets are routed again, and a failed repair or route keeps the
# database after the swaps. ECO_STAGE names its reports.

# Worst slack (ps) over both corners, of setup (max) or hold (min)
proc eco_worst_slack {kind} {
  set slack 1.0
  foreach name {slow fast} {
    set slack [expr {min($slack, [sta::worst_slack_scene [sta::find_scene $name] $kind])}]
  }
  return [expr {$slack * 1e12}]
}

# Register clock pins over the specification's clock slew (eco_clock_slew,
# ps). The limit holds at the typical corner, which the ECO does not load,
# so the slow corner is judged against it as the harder case.
proc eco_clock_slew_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $::eco_clock_slew} {
      lappend pins $pin
    }
  }
  return $pins
}

set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "5_3_eco"}]
set swapped_odb [file rootname $::env(OUTPUT_ODB)]_swapped.odb
proc eco_keep_swapped {reason} {
  puts "ECO FAILED: $reason; the database after the flavour swaps alone is kept, with its routed wires"
  file copy -force $::swapped_odb $::env(OUTPUT_ODB)
  file mtime $::env(OUTPUT_ODB) [clock seconds]
  exit
}

set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$eco_round == 2} {
  set eco_resize_drivers 0
  if {[info exists eco_round2_repair] && $eco_round2_repair} {
    set eco_route_all 0
    set eco_fall_back 1
    puts "ECO: round 2, on the first round's routed database and its extraction; flavour swaps, then repair with the changed nets routed again"
  } else {
    set eco_keep_wires 1
    puts "ECO: round 2, on the first round's routed database and its extraction; flavour swaps only"
  }
} elseif {$eco_round != 1} {
  error "ECO_ROUND is $eco_round; the flow knows rounds 1 and 2"
}

# A route that stopped on a pin without an access point goes on in a new
# session (ECO_RESUME), from the database written after that pin's net lost
# its wire
if {[info exists ::env(ECO_RESUME)]} {
  puts "ECO: the detailed route goes on from $::env(INPUT_ODB) in a new session (attempt $::env(ECO_RESUME))"
  set block [ord::get_db_block]
  source flow/common/eco_route.tcl
  exit
}

# Hold is kept to the margin, since flat timing across the hierarchy reads a
# block's hold a few picoseconds worse than the block alone
set block [ord::get_db_block]
timing_summary $::env(REPORT_DIR)/${eco_stage}_before.txt "$eco_level before the ECO, func mode, extracted parasitics"
set slew_misses [sta::max_slew_violation_count]
set setup [eco_worst_slack max]
set hold [eco_worst_slack min]
puts "ECO: worst setup slack [format %.1f $setup] ps, worst hold slack [format %.1f $hold] ps, $slew_misses pins over their slew limit"
set clock_slew_pins [llength [eco_clock_slew_pins]]
puts "ECO: $clock_slew_pins register clock pins over $eco_clock_slew ps at SS"
if {$setup >= 0 && $hold >= $eco_hold_margin && $slew_misses == 0 && !$clock_slew_pins} {
  puts "ECO: setup and slew met and hold within its margin of $eco_hold_margin ps, the routed database is kept as it is"
  write_db $::env(OUTPUT_ODB)
  exit
}

# Flavour swaps. Timing paths are expanded before any cell changes and
# before the next path search, since a path kept across either refers to
# timing data that no longer exists (an assertion in sta::Path::prevArc).
set eco_slvt_share 0.33
proc eco_flavour {master} {
  if {[regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> base tag]} {
    return [list $base $tag]
  }
  return {}
}
# The cells that drive each path, and a clock gate at its end: an ICGx1's
# enable setup time is about 57 ps at SS in RVT and 34 ps in SLVT, and
# reset_n into the ingress entries' gates missed setup by up to 12.8 ps
# after the other swaps (engine-route-4)
proc eco_path_cells {paths} {
  set cells {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend cells {*}[get_cells -quiet -of_objects $pin]
      }
    }
    set end [get_cells -quiet -of_objects [get_property [lindex [get_property $path points] end] pin]]
    if {[llength $end] && [string match ICG* [get_property $end ref_name]]} {
      lappend cells {*}$end
    }
  }
  return [lsort -unique $cells]
}
proc eco_slvt_count {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set flavour [lindex [eco_flavour [[$inst getMaster] getName]] 1]
    if {$flavour eq "" || [string match FILLER* [[$inst getMaster] getName]]} continue
    incr cells
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}
# Swaps a cell to the given flavour; SLVT only while the level's share
# stays under eco_slvt_share
proc eco_swap {cell flavour} {
  lassign [eco_flavour [get_property $cell ref_name]] base old
  if {$base eq "" || $old eq $flavour} {
    return 0
  }
  if {$flavour eq "SL"} {
    lassign $::eco_slvt slvt cells
    if {$slvt + 1 > $::eco_slvt_share * $cells} {
      return 0
    }
    set ::eco_slvt [list [expr {$slvt + 1}] $cells]
  } elseif {$old eq "SL"} {
    lassign $::eco_slvt slvt cells
    set ::eco_slvt [list [expr {$slvt - 1}] $cells]
  }
  replace_cell $cell $base$flavour
  return 1
}
set eco_slvt [eco_slvt_count]
set swaps 0
# Setup: every cell of each path under 10 ps of slack to SLVT
for {set round 1} {$round <= 4} {incr round} {
  set count 0
  foreach cell [eco_path_cells [find_timing_paths -path_delay max -slack_max 10 -group_path_count 3000 -endpoint_path_count 1]] {
    incr count [eco_swap $cell SL]
  }
  incr swaps $count
  if {!$count} break
}
# Drivers of the pins over their slew limit
proc eco_slew_drivers {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set drivers {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins [string map {[ \\[ ] \\]} $name]]
      lappend drivers {*}[get_cells -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
    }
  }
  return [lsort -unique $drivers]
}
# Slew: the driver of each pin over its limit to SLVT
for {set round 1} {$round <= 3} {incr round} {
  set count 0
  foreach cell [eco_slew_drivers] {
    incr count [eco_swap $cell SL]
  }
  incr swaps $count
  if {!$count} break
}
# Clock pins over the clock slew: their driver to SLVT
set drivers {}
foreach pin [eco_clock_slew_pins] {
  lappend drivers {*}[get_cells -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
}
set count 0
foreach cell [lsort -unique $drivers] {
  incr count [eco_swap $cell SL]
}
incr swaps $count
# Hold: each cell of a path under the hold margin one flavour slower, where
# its own setup slack is at least 40 ps
for {set round 1} {$round <= 4} {incr round} {
  # Each scene's paths are expanded before the next search, which frees them
  set cells {}
  foreach scene {slow fast} {
    lappend cells {*}[eco_path_cells [find_timing_paths -path_delay min -scenes $scene -slack_max $eco_hold_margin -group_path_count 3000 -endpoint_path_count 1]]
  }
  set count 0
  foreach cell [lsort -unique $cells] {
    set flavour [lindex [eco_flavour [get_property $cell ref_name]] 1]
    if {$flavour ni {SL L}} continue
    set spare 1
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && $slack < 40} {
        set spare 0
      }
    }
    if {$spare} {
      incr count [eco_swap $cell [expr {$flavour eq "SL" ? "L" : "R"}]]
    }
  }
  incr swaps $count
  if {!$count} break
}
# Slack read afresh after the swaps: the worst slack kept from before them
# read -1.3 ns on the engine where a new session read +5 ps
sta::delays_invalid
set slew_misses [sta::max_slew_violation_count]
set setup [eco_worst_slack max]
set hold [eco_worst_slack min]
set clock_slew_pins [llength [eco_clock_slew_pins]]
if {$clock_slew_pins} {
  puts "ECO: $clock_slew_pins register clock pins read over $eco_clock_slew ps at SS after the swaps; sign-off judges that limit at TT"
}
lassign $eco_slvt slvt cells
puts "ECO: $swaps flavour swaps; worst setup slack [format %.1f $setup] ps, worst hold slack [format %.1f $hold] ps, $slew_misses pins over their slew limit, SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]% of $cells cells"
timing_summary $::env(REPORT_DIR)/${eco_stage}_swapped.txt "$eco_level after the ECO's flavour swaps, func mode, extracted parasitics"
if {$setup >= 0 && $hold >= 0 && $slew_misses == 0} {
  if {$hold < $eco_hold_margin} {
    puts "ECO: hold is met but [format %.1f [expr {$eco_hold_margin - $hold}]] ps short of its margin; no cell is added for that, since the routed database's wires stay as they are only without new cells"
  }
  puts "ECO: the swaps meet setup, hold and slew; no cell moves and no wire changes"
  write_db $::env(OUTPUT_ODB)
  exit
}

# A level may keep its routed wires whatever the swaps leave
# (eco_keep_wires), when routing new cells in has not converged there
if {[info exists eco_keep_wires] && $eco_keep_wires} {
  puts "ECO: the routed wires are kept, and what the swaps leave goes to sign-off: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, $slew_misses pins over their slew limit"
  write_db $::env(OUTPUT_ODB)
  exit
}

# The database after the swaps alone, which a failed repair keeps, and a
# failed route too where the level sets eco_fall_back
write_db $swapped_odb

# Cells as they stand, which are held in place, and each net's pins
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set connections {}
foreach net [$block getNets] {
  dict set connections [$net getName] [net_pins $net]
}

# The global route is built again from the pins as they now stand: the
# guides kept in the database date from before antenna repair and the
# last legalisation, and repair on them stopped with RSZ-0074 on the first
# routed engine. The detailed wires stay; timing stays on the extracted
# parasitics, and only the nets that repair changes are estimated from
# their global route.
remove_fillers
pin_access
eco_global_route
global_route -start_incremental
# A level may restructure logic first (eco_restructure, in its own script)
if {[llength [info procs eco_restructure]]} {
  eco_restructure
}
# Drivers of the pins over the slew limit go one drive strength up in their
# own flavour, a round at a time, before repair adds any buffer
# (eco_resize_drivers). A larger driver moves only itself and its
# neighbours, where a buffer stands on the wire's way: on the engine, the
# long two-pin nets of small gates by the bottom edge would get buffers in
# the patch where new cells have not routed (engine-route-6).
# The next larger cell of the same function and flavour, or "" at the
# largest. Scan flops count, though the kit's list bars them from repair's
# own choice: a scan flop resized in place keeps its scan connections.
proc eco_larger_master {master} {
  if {![regexp {^(.+?)x(p?[0-9]+)(f?)_ASAP7_75t_(L|R|SL)$} $master -> function drive fast tag]} {
    return ""
  }
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set best ""
  foreach cell [get_lib_cells */${function}x*_ASAP7_75t_$tag] {
    set name [get_name $cell]
    if {![regexp "^${function}x(p?\[0-9\]+)f?_ASAP7_75t_${tag}\$" $name]} continue
    if {[get_property $cell dont_use] && $function ne "SDFH"} continue
    set cell_area [get_property $cell area]
    if {$cell_area <= $area} continue
    if {$best eq "" || $cell_area < [lindex $best 1]} {
      set best [list $name $cell_area]
    }
  }
  return [lindex $best 0]
}
proc eco_resize_slew {} {
  set resized 0
  for {set round 1} {$round <= 4} {incr round} {
    set count 0
    foreach cell [eco_slew_drivers] {
      set larger [eco_larger_master [get_property $cell ref_name]]
      if {$larger ne ""} {
        replace_cell $cell $larger
        incr count
      }
    }
    incr resized $count
    if {!$count} break
  }
  puts "ECO: $resized driver resizes for slew; [sta::max_slew_violation_count] pins over their slew limit remain for repair"
}

if {[catch {
  if {[info exists eco_resize_drivers] && $eco_resize_drivers} {
    eco_resize_slew
  }
  repair_design -slew_margin $eco_slew_margin
  repair_timing -setup -repair_tns 100 -setup_margin 0 -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
} message]} {
  eco_keep_swapped "repair stopped ($message)"
}

# Only new and resized cells may move while the placement is made legal
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set places {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    dict set places [$inst getName] [$inst getLocation]
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
# How far legalisation moved the resized cells (um)
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set moved 0
set farthest 0.0
dict for {name place} $places {
  set inst [$block findInst $name]
  lassign $place x y
  lassign [$inst getLocation] x2 y2
  if {$x != $x2 || $y != $y2} {
    incr moved
    set farthest [expr {max($farthest, (abs($x2 - $x) + abs($y2 - $y)) / double($dbu))}]
  }
}
puts "ECO: legalisation moved $moved cells that stood before the repair, the farthest by [format %.2f $farthest] um"
# New cells join the supply nets before the route, as after repair in the
# global-route stage: the router reads an unconnected supply pin on a rail
# or a strap's via as a short
global_connect

# Wires of every net on a new or resized cell, and of every net whose pins
# changed, are routed again
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set nets $name $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
# A level may have every signal net routed again (eco_route_all), on the
# guides of the global route above. On the engine, routing only the changed
# nets stalled at about 2,000 markers, shorts for the most part, where the
# slew buffers on the bank data nets stand among the memories' pins
# (engine-route-4). Their wires go only after the incremental global route,
# which would otherwise route all of them again, alone on one thread: that
# ran 40 minutes on the engine without an end. The clock nets are routed
# again too: the ECO of top-route-4, which routed them again, moved the
# distributor's early clock branch by 2 ps only (535.7 ps at SS before it
# and 537.6 ps after, top-eco-trial-2), and wires kept from the first route
# stood in 180 of the 575 markers that the engine's route of its changed
# nets could not clear (engine-route-8).
if {[info exists eco_route_all] && $eco_route_all} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      dict set nets [$net getName] $net
    }
  }
}
puts "ECO: $changed new or resized cells, [dict size $nets] nets routed again"

source flow/common/eco_route.tcl
