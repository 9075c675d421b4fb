# cti_engine clock tree, with the memories hung on the register tree, and
# repair at SS and FF

source flow/common/kit.tcl
source flow/common/scan.tcl
source flow/engine/settings.tcl
source flow/engine/back_end.tcl
require_env {PLATFORM_DIR INPUT_ODB OUTPUT_ODB SDC_FILE REPORT_DIR}

read_db $::env(INPUT_ODB)
read_engine_corners $engine_macros
read_sdc $::env(SDC_FILE)
set_engine_rc
set_kit_dont_use
source $::env(PLATFORM_DIR)/rules.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clk_net [[$block findBTerm clk] getNet]

# Memory clock pins leave the net while the tree is built. The tree builder
# would give them a macro tree of their own, clocked well apart from their
# registers, and every memory input then needs several hold buffers.
set memory_pins {}
foreach iterm [$clk_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend memory_pins $iterm
  }
}
foreach iterm $memory_pins {
  $iterm disconnect
}
puts "memory clock pins taken off clk: [llength $memory_pins]"

# Buffers in the flops' flavour, leaf clusters small enough for the 60 ps
# clock-pin slew at TT. The kit's dummy load cells have no LEF view, so the
# tree is balanced without them.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_cluster_size 16
set clock_cluster_diameter 30
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets -dont_use_dummy_load

# Buffers and clock nets below the port, gated branches included
proc is_clock_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Trunk nets of the ungated tree, which drive buffers and no register
set trunk {}
set queue [list $clk_net]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst]} {
      lappend queue [output_net $inst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      incr registers
    }
  }
  if {!$registers} {
    lappend trunk $net
  }
}

# Clock arrival of a pin at FF (ps), the mean of its early and late edge
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
proc fast_arrival {name} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $arrivals clk fast]} {
    error "no clock arrives at $name"
  }
  return [expr {[dict get $arrivals clk fast] * 1e12}]
}
proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [fast_arrival [$iterm getName]]
    }
  }
  return 0.0
}

# Registers whose outputs reach the given input pins through logic
proc launching_registers {iterms} {
  set found {}
  set queue {}
  foreach iterm $iterms {
    lappend queue [$iterm getNet]
  }
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        dict set found [$inst getName] $inst
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return [dict values $found]
}

# Each memory is clocked ahead of the registers that drive its inputs, by
# enough at FF (memory_clock_lead, ps) to cover the 50 ps of hold that
# those inputs want. It gets a
# buffer of its own beside its clock pin, fed from the trunk net whose
# arrival comes closest to that, among the nets that pass within reach
# (memory_feed_reach, um).
# Setup into a memory has room for this, because its inputs come straight
# from registers.
set memory_clock_buffer BUFx8_ASAP7_75t_L
set memory_clock_lead 40
set memory_buffer_delay 12
set memory_feed_reach 60
set memory_buffer_master [$db findMaster $memory_clock_buffer]
set reach [expr {round($memory_feed_reach * $dbu)}]
set index 0
set memory_report {}
foreach iterm $memory_pins {
  set memory [$iterm getInst]
  set inputs {}
  foreach pin [$memory getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && $pin ni $memory_pins} {
      lappend inputs $pin
    }
  }
  set launch {}
  foreach register [launching_registers $inputs] {
    lappend launch [fast_arrival [[$register findITerm CLK] getName]]
  }
  if {![llength $launch]} {
    error "no register drives [$memory getName]"
  }
  set earliest [tcl::mathfunc::min {*}$launch]
  set target [expr {$earliest - $memory_clock_lead - $memory_buffer_delay}]

  lassign [$iterm getAvgXY] found pin_x pin_y
  set best NULL
  set best_error 0
  foreach net $trunk {
    set box [$net getTermBBox]
    set distance [expr {max([$box xMin] - $pin_x, $pin_x - [$box xMax], 0)
                        + max([$box yMin] - $pin_y, $pin_y - [$box yMax], 0)}]
    if {$distance > $reach} continue
    set error [expr {abs([net_arrival $net] - $target)}]
    if {$best eq "NULL" || $error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq "NULL"} {
    error "no trunk net passes within $memory_feed_reach um of [$iterm getName]"
  }

  set name memory_clock_buffer_[incr index]
  set buffer [odb::dbInst_create $block $memory_buffer_master $name]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend memory_report [list [$iterm getName] $best $earliest $target]
}
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach entry $memory_report {
  lassign $entry pin feed earliest target
  puts [format "%s on %s: registers from %.1f ps, memory clock %.1f ps (target %.1f) at FF" $pin [$feed getName] \
    $earliest [fast_arrival $pin] $target]
}

# Scan chains in clock order
#
# The chains were stitched by location before the tree existed, so
# neighbours on a chain often hang on different leaves, and each such shift
# path needs hold buffers. Each chain keeps its flops, its ports and its
# course over the die, but the flops of one leaf net now follow each other,
# leaf after leaf in the order in which the chain first meets them.
proc chain_order {block chain} {
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set ends [scan_ends $net]
    if {[llength $ends] != 1} {
      error "scan chain $chain branches or breaks after [llength $flops] flops"
    }
    lassign [lindex $ends 0] kind object
    if {$kind eq "port"} {
      return $flops
    }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
}

# The pin on a flop's output net that leads to the chain's scan output,
# directly or through the port's buffer
proc tail_pin {net port} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] [$port getName]] >= 0} {
    return $port
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set next [[$inst findITerm Y] getNet]
    if {$next ne "NULL" && [tail_pin $next $port] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

set scan_groups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [chain_order $block $chain]
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tail [tail_pin [[[lindex $flops end] findITerm QN] getNet] $port]
  if {$tail eq "NULL"} {
    error "scan chain $chain: no path from its last flop to [$port getName]"
  }
  set leaves {}
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  incr scan_groups [dict size $leaves]
  set net $head
  foreach {leaf members} $leaves {
    foreach flop $members {
      set input [$flop findITerm SI]
      $input disconnect
      $input connect $net
      set net [[$flop findITerm QN] getNet]
    }
  }
  $tail disconnect
  $tail connect $net
  if {[llength [chain_order $block $chain]] != [llength $flops]} {
    error "scan chain $chain lost flops in the new order"
  }
}

# Buffers of the old shift paths that now drive nothing
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && ![llength [$out getBTerms]])} {
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      odb::dbInst_destroy $inst
      incr removed
      set changed 1
    }
  }
}
puts "scan chains reordered into $scan_groups runs of one leaf each, $removed idle buffers removed"

# Every net above the leaves is a clock net, which the router keeps on the
# trunk layers
set marked 0
set tree_cells {}
set queue [list $clk_net]
set trunk_nets 0
while {[llength $queue]} {
  set queue [lassign $queue net]
  set drives_buffer 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst]} {
      set drives_buffer 1
      lappend queue [output_net $inst]
      lappend tree_cells $inst
    } elseif {[regexp {^ICG} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set drives_buffer 1
      lappend queue [[$inst findITerm GCLK] getNet]
      lappend tree_cells $inst
    }
  }
  if {$drives_buffer} {
    incr trunk_nets
  }
  if {[$net getSigType] ne "CLOCK"} {
    $net setSigType CLOCK
    incr marked
  }
}
puts "clock nets: $trunk_nets above the leaves, $marked newly marked"

# The tree's buffers and clock gates switch every cycle and draw the most
# current of any cells. The drop in a row lies in its thin M1 and M2 rails
# between the via stacks under the M5 straps, and engine-signoff-1 found its
# worst drop at a memory clock buffer about 1 um from the nearest stack. Each
# of them is therefore centred on its nearest M5 strap before the placement
# is made legal.
proc m5_strap_centres {block} {
  set centres {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $centres]
}
set centres [m5_strap_centres $block]
if {![llength $centres]} {
  error "no M5 strap found"
}
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_x [lindex [$row getOrigin] 0]
proc centre_on_straps {insts} {
  global centres row_x site_width
  set snapped 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set middle [expr {$x + $width / 2}]
    set nearest [lindex $centres 0]
    foreach centre $centres {
      if {abs($centre - $middle) < abs($nearest - $middle)} {
        set nearest $centre
      }
    }
    set target [expr {$row_x + round(double($nearest - $width / 2 - $row_x) / $site_width) * $site_width}]
    if {$target != $x} {
      $inst setLocation $target $y
      incr snapped
    }
  }
  return $snapped
}
set snapped [centre_on_straps [lsort -unique $tree_cells]]
puts "clock cells centred on an M5 strap: $snapped of [llength [lsort -unique $tree_cells]]"

detailed_placement

# The tree's branches are balanced after the centring and legalization, which
# move its cells (flow/engine/balance.tcl): engine-clock-1 found the
# registers' late arrival spread over 86.2 ps at this point, from branches of
# the ungated tree with different loads and wire, and two registers hung on
# branch nets. The delay buffers then stand on the straps too.
source flow/engine/balance.tcl
set balance_cells {}
foreach inst [$block getInsts] {
  if {[string match clock_balance_* [$inst getName]]} {
    lappend balance_cells $inst
  }
}
puts "delay buffers centred on an M5 strap: [centre_on_straps $balance_cells] of [llength $balance_cells]"
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
timing_summary $::env(REPORT_DIR)/4_cts_tree.txt "after the tree, before repair"

# Constraints again with the tree built, so that port budgets count from the
# mean clock arrival, then repair at both corners
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set cells_before [llength [$block getInsts]]
repair_design
set cells_design [llength [$block getInsts]]
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
set cells_setup [llength [$block getInsts]]
repair_hold_with_delay_cells
set cells_hold [llength [$block getInsts]]
puts "cells added: [expr {$cells_design - $cells_before}] by design repair, [expr {$cells_setup - $cells_design}] by setup repair, [expr {$cells_hold - $cells_setup}] by hold repair"

detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  error "placement is not legal: $message"
}
estimate_parasitics -placement
timing_summary $::env(REPORT_DIR)/4_cts_timing.txt "after the tree and repair"
report_design_area

write_db $::env(OUTPUT_ODB)
