# Product rules report of one level's database: clock-trunk layers, reserved M7 tracks, cell padding

source flow/common/kit.tcl
require_env {RULES_LEVEL RULES_ODB RULES_REPORT PLATFORM_DIR}

set level $::env(RULES_LEVEL)
switch -- $level {
  engine { set trunk_layers {M5 M6} }
  top { set trunk_layers {M6 M7} }
  default { error "unknown level $level, expected engine or top" }
}
set reserved_layer M7
set reserved_period 4
set listed_shown 10

if {![file readable $::env(RULES_ODB)]} {
  error "cannot read $::env(RULES_ODB)"
}
read_db $::env(RULES_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$::env(RULES_ODB) holds no block"
}
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Liberty tells buffers, inverters, clock gates and clock pins apart
read_kit_liberty TT {}
foreach master_lib [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/fakeram*.lib $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile*.lib] {
  set name [file rootname [file tail $master_lib]]
  if {[[ord::get_db] findMaster $name] ne "NULL"} {
    read_liberty $master_lib
  }
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box_text {layer x0 y0 x1 y1} {
  return "$layer ([um $x0] [um $y0]) ([um $x1] [um $y1])"
}

# Role of each master: buffer, inverter, gate (clock gate), sink (register or
# macro clock pin owner) or other
set roles {}
set clock_pins {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    set cell [sta::find_liberty_cell $name]
    set role other
    if {$cell ne "NULL"} {
      if {[$cell is_buffer]} {
        set role buffer
      } elseif {[$cell is_inverter]} {
        set role inverter
      }
      set ports [$cell liberty_port_iterator]
      while {[$ports has_next]} {
        set port [$ports next]
        if {[get_property $port is_clock]} {
          dict lappend clock_pins $name [get_property $port name]
          if {$role eq "other"} {
            set role [expr {[get_property $port is_register_clock] ? "sink" : "gate"}]
          }
        }
      }
      $ports finish
    }
    if {[$master isBlock]} {
      set role sink
      foreach term [$master getMTerms] {
        if {[$term getSigType] eq "CLOCK"} {
          dict lappend clock_pins $name [$term getName]
        }
      }
    }
    dict set roles $name $role
  }
}

proc role_of {inst} {
  return [dict get $::roles [[$inst getMaster] getName]]
}

proc is_clock_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[dict exists $::clock_pins [$master getName]]
    && [[$iterm getMTerm] getName] in [dict get $::clock_pins [$master getName]]}]
}

# Output of a buffer, inverter or clock gate that an input drives
proc passes_clock {iterm} {
  set role [role_of [$iterm getInst]]
  if {$role in {buffer inverter}} {
    return 1
  }
  return [expr {$role eq "gate" && [is_clock_pin $iterm]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Clock trees
# A tree starts at an input port and follows buffers, inverters and the clock
# input of clock gates. It is a clock tree if it reaches a clock pin. A net of
# the tree that drives a buffer, an inverter or a clock gate lies above the
# last buffer level, and is a trunk net.
set trunk_nets {}
set leaf_count 0
set clock_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  set queue [list [$bterm getNet]]
  set seen {}
  set trunk {}
  set reaches_clock 0
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_clock_pin $iterm]} {
        set reaches_clock 1
      }
      if {[passes_clock $iterm]} {
        dict set trunk [$net getName] $net
        set next [output_net [$iterm getInst]]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
  }
  if {$reaches_clock} {
    lappend clock_ports [$bterm getName]
    set trunk_nets [dict merge $trunk_nets $trunk]
    incr leaf_count [expr {[dict size $seen] - [dict size $trunk]}]
  }
}

# Trunk wires on other layers. Vias, and the landing pads and jogs by which
# the via stack from the trunk layers reaches a cell's pin, are counted apart
# and are no violation: a wire off the trunk layers is pin access if it is no
# longer than access_length and lies within access_reach of a pin of its net.
set access_length 1.0
set access_reach 1.0
set trunk_routed 0
set trunk_wrong {}
set trunk_access 0
set trunk_vias 0
set trunk_guides_wrong 0
set trunk_guides 0
dict for {name net} $trunk_nets {
  foreach guide [$net getGuides] {
    incr trunk_guides
    if {[[$guide getLayer] getName] ni $trunk_layers} {
      incr trunk_guides_wrong
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr trunk_routed
  set reach [expr {round($access_reach * $dbu)}]
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isVia]} {
        incr trunk_vias
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $trunk_layers} {
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        set access 0
        if {max($x1 - $x0, $y1 - $y0) <= round($access_length * $dbu)} {
          foreach pin $pins {
            lassign $pin px0 py0 px1 py1
            if {$x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} {
              set access 1
              break
            }
          }
        }
        if {$access} {
          incr trunk_access
        } else {
          lappend trunk_wrong "$name [box_text $layer $x0 $y0 $x1 $y1]"
        }
      }
    }
  }
}

# Reserved tracks
# Every fourth track of the layer's grid over the outline, from the first, is
# reserved. A shape breaks the rule where it covers a reserved track's wire or
# comes closer to it than the layer's spacing for the shape's width.
set layer [$tech findLayer $reserved_layer]
if {$layer eq "NULL"} {
  error "the technology has no layer $reserved_layer"
}
set grid [$block findTrackGrid $layer]
if {$grid eq "NULL"} {
  error "the block has no $reserved_layer track grid"
}
set tracks [$grid getGridX]
if {[llength $tracks] < $reserved_period} {
  error "the $reserved_layer track grid has [llength $tracks] tracks"
}
set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set track_first [lindex $tracks 0]
set track_half [expr {[$layer getWidth] / 2}]
set reserved_step [expr {$reserved_period * $track_pitch}]
set reserved_count [expr {([llength $tracks] + $reserved_period - 1) / $reserved_period}]
set reserved_last [expr {$track_first + ($reserved_count - 1) * $reserved_step}]

proc shape_spacing {layer width} {
  if {[$layer hasV55SpacingRules]} {
    return [$layer findV55Spacing $width 0]
  }
  return [$layer getSpacing]
}

# Reserved tracks within a shape's reach, as their x coordinates
proc reserved_hits {x0 x1} {
  global layer track_first track_half reserved_step reserved_last
  set reach [expr {$track_half + [shape_spacing $layer [expr {$x1 - $x0}]]}]
  set first [expr {int(ceil(double($x0 - $reach - $track_first) / $reserved_step))}]
  set hits {}
  for {set index [expr {max($first, 0)}]} {1} {incr index} {
    set x [expr {$track_first + $index * $reserved_step}]
    if {$x > $reserved_last || $x - $reach >= $x1} break
    if {$x + $reach > $x0} {
      lappend hits $x
    }
  }
  return $hits
}

set track_checked {}
set track_wrong {}
proc check_box {kind owner x0 y0 x1 y1} {
  global track_checked track_wrong reserved_layer
  dict incr track_checked $kind
  set hits [reserved_hits $x0 $x1]
  if {[llength $hits]} {
    lappend track_wrong "$kind $owner [box_text $reserved_layer $x0 $y0 $x1 $y1] near track x [um [lindex $hits 0]]"
  }
}

# Signal and clock wires, vias included
set signal_routed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr signal_routed
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $layer} {
            check_box wire [$net getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
              [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
          }
        }
      } elseif {[$shape getTechLayer] eq $layer} {
        check_box wire [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
}

# Supply straps and their vias
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach part [$via getBoxes] {
          if {[$part getTechLayer] eq $layer} {
            check_box supply [$net getName] [expr {[$part xMin] + $x}] [expr {[$part yMin] + $y}] \
              [expr {[$part xMax] + $x}] [expr {[$part yMax] + $y}]
          }
        }
      } elseif {[$box getTechLayer] eq $layer} {
        check_box supply [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# Port pins
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        check_box pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# Cell and macro geometry: pins and obstructions of each master
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set transform [$inst getTransform]
  set master [$inst getMaster]
  set boxes [$master getObstructions]
  foreach term [$master getMTerms] {
    foreach mpin [$term getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] ne $layer} continue
    set rect [$box getBox]
    $transform apply $rect
    check_box cell [$inst getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
}

# Metal fill
foreach fill [$block getFills] {
  if {[$fill getTechLayer] ne $layer} continue
  set rect [$fill getRect]
  check_box fill "" [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# Padding
# Every core cell with six or more signal pins, and every clock gate, needs one
# free site on each side within its row. Filler and decap cells may fill it.
set padded_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] ne "CORE"} continue
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] in {SIGNAL CLOCK}} {
        incr signals
      }
    }
    if {$signals >= 6 || [dict get $roles [$master getName]] eq "gate"} {
      dict set padded_masters [$master getName] 1
    }
  }
}

set rows {}
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  if {![$inst isPlaced]} {
    if {[dict exists $padded_masters [$master getName]]} {
      lappend unplaced [$inst getName]
    }
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set site_width 0
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  break
}
if {$site_width == 0} {
  error "the block has no rows"
}

set padded_count 0
set padding_wrong {}
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $cells $index] x0 x1 inst
    if {![dict exists $padded_masters [[$inst getMaster] getName]]} continue
    incr padded_count
    set left ""
    set right ""
    if {$index > 0} {
      lassign [lindex $cells [expr {$index - 1}]] other_x0 other_x1 other
      if {$other_x1 > $x0 - $site_width} {
        set left [$other getName]
      }
    }
    if {$index < $count - 1} {
      lassign [lindex $cells [expr {$index + 1}]] other_x0 other_x1 other
      if {$other_x0 < $x1 + $site_width} {
        set right [$other getName]
      }
    }
    if {$left ne "" || $right ne ""} {
      lappend padding_wrong "[$inst getName] ([[$inst getMaster] getName]) at ([um $x0] [um $y]): left [expr {$left eq "" ? "free" : $left}], right [expr {$right eq "" ? "free" : $right}]"
    }
  }
}

# Report
set report [open $::env(RULES_REPORT) w]
proc say {line} {
  puts $line
  puts $::report $line
}

proc show {items} {
  foreach item [lrange $items 0 [expr {$::listed_shown - 1}]] {
    say "    $item"
  }
  if {[llength $items] > $::listed_shown} {
    say "    ... [expr {[llength $items] - $::listed_shown}] more"
  }
}

set failures 0
set unjudged 0
say "Rules report, $level level: $::env(RULES_ODB)"
say ""
say "Clock trunk on [join $trunk_layers -]"
say "  clock ports: [expr {[llength $clock_ports] ? [join $clock_ports] : "none"}]"
say "  trunk nets: [dict size $trunk_nets], leaf nets: $leaf_count"
if {$trunk_routed == 0} {
  say "  no trunk net is routed yet, so no wire is judged"
  say "  global-route guides of trunk nets off those layers: $trunk_guides_wrong of $trunk_guides"
} else {
  say "  routed trunk nets: $trunk_routed of [dict size $trunk_nets], vias: $trunk_vias"
}
say "  pin access off those layers (wires of $access_length um or less within $access_reach um of a pin of the net): $trunk_access"
say "  trunk wires on another layer: [llength $trunk_wrong]"
show $trunk_wrong
incr failures [llength $trunk_wrong]
if {![llength $clock_ports]} {
  say "  no clock port found: the rule cannot be judged"
  incr unjudged
}

say ""
say "Reserved $reserved_layer tracks: $reserved_count, every $reserved_period of [llength $tracks] from x [um $track_first] um"
if {$signal_routed == 0} {
  say "  no signal net is routed yet, so only supply, pin, cell and fill shapes are judged"
}
foreach kind {wire supply pin cell fill} {
  set checked [expr {[dict exists $track_checked $kind] ? [dict get $track_checked $kind] : 0}]
  say [format "  %-7s shapes on %s: %d" $kind $reserved_layer $checked]
}
say "  shapes on or too close to a reserved track: [llength $track_wrong]"
show $track_wrong
incr failures [llength $track_wrong]

say ""
say "Padding of one site each side"
say "  padded masters in the libraries: [dict size $padded_masters]"
say "  placed padded cells: $padded_count"
say "  cells without a free site beside them: [llength $padding_wrong]"
show $padding_wrong
incr failures [llength $padding_wrong]
if {[llength $unplaced]} {
  say "  padded cells not placed, which cannot be judged: [llength $unplaced]"
  show $unplaced
  incr unjudged
}

say ""
if {$unjudged} {
  say "RULES UNJUDGED: $failures violations, $unjudged rules could not be judged"
} elseif {$failures} {
  say "RULES FAIL: $failures violations"
} else {
  say "RULES PASS"
}
close $report
