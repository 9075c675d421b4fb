# cti_top power grid: rails and straps for the spine's cells, M7 straps off the
# reserved tracks, M8 and M9 over the whole die, vias down to the engines' M6 pins

source flow/common/kit.tcl
source flow/top/settings.tcl
require_env {PLATFORM_DIR INPUT_ODB OUTPUT_ODB}

read_db $::env(INPUT_ODB)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps
# Each strap is one wire wide on the middle track of a group of four, VDD and
# VSS in alternate groups, so the reserved first track of every group and one
# signal track on each side of a strap stay free. pdngen keeps the wide-wire
# spacing from an obstruction, so no more than the middle track can be used.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[[ord::get_db] getTech] findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_pitch [expr {double([lindex $m7_tracks 1] - [lindex $m7_tracks 0]) / $dbu}]
set m7_width [expr {double([$m7 getWidth]) / $dbu}]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set m7_first [expr {double([lindex $m7_tracks [expr {$reserved_period / 2}]]) / $dbu}]
while {$m7_first - $m7_width / 2 < $core_left} {
  set m7_first [expr {$m7_first + $reserved_period * $m7_pitch}]
}
set m7_group [expr {$reserved_period * $m7_pitch}]

# Grid over the whole die
# pdngen counts a strap's offset from the core edge to its centre.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M8 $m8_strap M9 $m9_strap] {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_group - $m7_width}] \
  -pitch [expr {$m7_groups_per_pair * $m7_group}] -offset [expr {$m7_first - $core_left}] -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Cut pitches that the kit's via spacing rules need above M6
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Engines
# Their supply pins are M6 straps, joined by vias to the M7 straps above.
define_pdn_grid -name engine -macro -cells cti_engine -voltage_domains CORE \
  -halo [list $engine_halo $engine_halo $engine_halo $engine_halo]
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen

# Engine crossings
# The engine's supply straps come as overlapping segments (its abstract says
# why), and pdngen leaves out the via of a crossing where a segment ends
# inside it. Every crossing of an M7 strap with an engine strap of its own
# net gets its via: the missing ones are added, as the same via.
proc engine_crossing_vias {} {
  set block [ord::get_db_block]
  set added 0
  set crossings 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set straps {}
    set vias {}
    set template ""
    set template_wire ""
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M6" && [[$via getTopLayer] getName] eq "M7"} {
            dict set vias "[expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]" 1
            if {$template eq ""} {
              set template $via
              set template_wire $swire
              set half_width [expr {([$box xMax] - [$box xMin]) / 2}]
            }
          }
        } elseif {[[$box getTechLayer] getName] eq "M7"} {
          lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
    if {$template eq ""} {
      error "$name has no via between M6 and M7"
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "cti_engine"} continue
      # The segments of each engine strap, joined again. The engines stand
      # in R0 or MX, mirrored about their horizontal axis.
      set orient [$inst getOrient]
      if {$orient ni {R0 MX}} {
        error "[$inst getName] stands in $orient, which the crossing check does not take"
      }
      set box [$inst getBBox]
      set rows {}
      foreach mpin [[[$inst getMaster] findMTerm $name] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[[$geometry getTechLayer] getName] ne "M6"} continue
          set x1 [expr {[$box xMin] + [$geometry xMin]}]
          set x2 [expr {[$box xMin] + [$geometry xMax]}]
          if {$orient eq "R0"} {
            set key "[expr {[$box yMin] + [$geometry yMin]}] [expr {[$box yMin] + [$geometry yMax]}]"
          } else {
            set key "[expr {[$box yMax] - [$geometry yMax]}] [expr {[$box yMax] - [$geometry yMin]}]"
          }
          if {[dict exists $rows $key]} {
            lassign [dict get $rows $key] low high
            dict set rows $key [list [expr {min($low, $x1)}] [expr {max($high, $x2)}]]
          } else {
            dict set rows $key [list $x1 $x2]
          }
        }
      }
      dict for {key extent} $rows {
        lassign $key y1 y2
        lassign $extent x1 x2
        set y [expr {($y1 + $y2) / 2}]
        foreach strap $straps {
          lassign $strap sx1 sx2 sy1 sy2
          set x [expr {($sx1 + $sx2) / 2}]
          if {$x - $half_width < $x1 || $x + $half_width > $x2 || $sy1 > $y1 || $sy2 < $y2} continue
          incr crossings
          if {![dict exists $vias "$x $y"]} {
            odb::dbSBox_create $template_wire $template $x $y STRIPE
            dict set vias "$x $y" 1
            incr added
          }
        }
      }
    }
  }
  if {!$crossings} {
    error "no M7 strap crosses an engine's supply strap"
  }
  puts "engine crossings: $crossings, $added vias added where pdngen left them out"
}
engine_crossing_vias

# Every supply pin must reach the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(OUTPUT_ODB)
