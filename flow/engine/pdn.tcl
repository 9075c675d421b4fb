# cti_engine power grid: rails, straps, supply pins on M6 and the memories

source flow/common/kit.tcl
source flow/engine/settings.tcl
require_env {INPUT_ODB OUTPUT_ODB REPORT_DIR}

read_db $::env(INPUT_ODB)

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid: M1 and M2 rails, M5 and M6 straps, M6 straps as block pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Memories: their M4 supply stripes run east-west, so M5 straps cross them.
# The narrow register files meet only one or two straps of the cell grid,
# so every memory gets M5 straps of its own at a finer pitch.
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [[$inst getMaster] getName]
  }
}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells [lsort -unique $memories] \
  -halo [lrepeat 4 $grid_halo]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch $memory_m5_pitch -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# Row ends out of the rails' reach
# A row that ends against a memory keeps its rails to the row's end, but the
# last M5 strap that they meet can lie up to a strap pitch short of it. The
# cells beyond drew their current along the M1 and M2 rails alone: the clock
# buffers at the east ends of the rows beside u_staging_1 stood 1.4 to 1.7 um
# past the last via stack and gave the engine's largest VSS drop (records
# engine-signoff-3 and engine-ir-trial-1). A placement blockage keeps every
# cell within rail_reach of a via stack on both rails of its row.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set reach [expr {round($rail_reach * $dbu)}]
# Via stacks from the rails, x by the rail's y
array set stacks {}
foreach net {VDD VSS} {
  set count 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M2"} continue
      lappend stacks([expr {([$sbox yMin] + [$sbox yMax]) / 2}]) [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      incr count
    }
  }
  if {!$count} {
    error "no via stack from the M2 rails of $net"
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# End caps and taps stay where they are: a blockage leaves them out
array set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"
      || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend fixed([$box yMin]) [list [$box xMin] [$box xMax]]
}
set blocked_rows 0
set blocked_length 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x_min [$box xMin]
  set x_max [$box xMax]
  # Each rail's reach: the union of rail_reach either side of its via stacks
  set allowed [list [list $x_min $x_max]]
  foreach edge [list [$box yMin] [$box yMax]] {
    set spans {}
    if {[info exists stacks($edge)]} {
      foreach x $stacks($edge) {
        if {$x >= $x_min - $reach && $x <= $x_max + $reach} {
          lappend spans [list [expr {$x - $reach}] [expr {$x + $reach}]]
        }
      }
    }
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {[llength $merged] && $low <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
      } else {
        lappend merged $span
      }
    }
    # Intersect with what the other rail allows
    set next {}
    foreach a $allowed {
      foreach b $merged {
        set low [expr {max([lindex $a 0], [lindex $b 0])}]
        set high [expr {min([lindex $a 1], [lindex $b 1])}]
        if {$high > $low} {
          lappend next [list $low $high]
        }
      }
    }
    set allowed $next
  }
  # Whole sites only, then block the rest of the row
  set free {}
  foreach span $allowed {
    lassign $span low high
    set low [expr {$x_min + int(ceil(double($low - $x_min) / $site_width)) * $site_width}]
    set high [expr {$x_min + int(floor(double($high - $x_min) / $site_width)) * $site_width}]
    if {$high > $low} {
      lappend free [list $low $high]
    }
  }
  if {[info exists fixed([$box yMin])]} {
    foreach span $fixed([$box yMin]) {
      if {[lindex $span 1] > $x_min && [lindex $span 0] < $x_max} {
        lappend free $span
      }
    }
    set free [lsort -integer -index 0 $free]
  }
  set from $x_min
  set row_blocked 0
  foreach span [concat $free [list [list $x_max $x_max]]] {
    lassign $span low high
    if {$low > $from} {
      odb::dbBlockage_create $block $from [$box yMin] $low [$box yMax]
      incr blocked_length [expr {$low - $from}]
      set row_blocked 1
    }
    set from [expr {max($from, $high)}]
  }
  incr blocked_rows $row_blocked
}
set report [open $::env(REPORT_DIR)/3_pdn_row_ends.txt w]
puts $report [format "rows with cells kept within %.2f um of a via stack on both rails: %d of %d rows blocked in part, %.2f um of row blocked" \
  $rail_reach $blocked_rows [llength [$block getRows]] [expr {double($blocked_length) / $dbu}]]
close $report
puts [format "row ends: %d rows blocked in part, %.2f um" $blocked_rows [expr {double($blocked_length) / $dbu}]]

# Every cell and memory must reach the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORT_DIR)/3_pdn_$net.rpt
}

write_db $::env(OUTPUT_ODB)
