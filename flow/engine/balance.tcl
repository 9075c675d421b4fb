# Clock balancing after the engine's tree, sourced by flow/engine/cts.tcl
# after its strap centring and legalization; it expects $db, $block and
# $clk_net.
#
# Tried on the clock-tree stage of engine-route-5 in run engine-clock-1,
# before the centring, where it took the spread of the registers' late clock
# arrival at SS from 86.2 ps to 26.4 ps with 496 BUFx2 delay buffers; the
# centring and legalization after it left 45.5 ps, hence its place after
# them.
#
# Every node of the tree (buffer or clock-gate clock input, or a register
# clock pin on a net of the tree's upper levels) whose latest register below
# is clocked earlier than the latest register of the whole tree gets a chain
# of delay buffers at its input, walking top down, so that the early branches
# meet the late ones. Arrivals are the late ones at SS on placement
# parasitics; the target is that of the first round, and two more rounds
# take what the first left.

set balance_buffer [$db findMaster BUFx2_ASAP7_75t_L]
# Delay counted per buffer when a chain's length is chosen (ps); chains are
# rounded down, so a larger figure adds fewer buffers and overshoots less
set balance_delay 24.0

proc balance_is_node {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  if {[regexp {^(BUF|INV)} $master]} {
    return 1
  }
  return [expr {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"}]
}

proc balance_is_register {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} $master]}]
}

proc balance_output {iterm} {
  set inst [$iterm getInst]
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    return [[$inst findITerm GCLK] getNet]
  }
  return [[$inst findITerm Y] getNet]
}

proc balance_arrival {iterm} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins [$iterm getName]] vertices] 0] rise max]
  return [expr {[$path arrival] * 1e12}]
}

# Latest register arrival below a node's input (ps), -1 with no register
# below, kept in balance_latest by pin name
proc balance_latest_below {iterm} {
  if {[balance_is_register $iterm]} {
    set value [balance_arrival $iterm]
  } else {
    set value -1
    foreach child [[balance_output $iterm] getITerms] {
      if {[$child isInputSignal] && ([balance_is_node $child] || [balance_is_register $child])} {
        set value [expr {max($value, [balance_latest_below $child])}]
      }
    }
  }
  dict set ::balance_latest [$iterm getName] $value
  return $value
}

# A chain of count delay buffers in front of a pin, at its cell's place
proc balance_insert {iterm count} {
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  $iterm disconnect
  for {set i 0} {$i < $count} {incr i} {
    set name clock_balance_[incr ::balance_index]
    set buffer [odb::dbInst_create $::block $::balance_buffer $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $::block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $iterm connect $net
}

# Top-down walk: inserted is the delay already put above this net (ps)
proc balance_walk {net target inserted} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set node [balance_is_node $iterm]
    if {!$node && ![balance_is_register $iterm]} continue
    set below [dict get $::balance_latest [$iterm getName]]
    if {$below < 0} continue
    set count [expr {int(floor(($target - $below - $inserted) / $::balance_delay))}]
    set added 0
    if {$count > 0} {
      balance_insert $iterm $count
      incr ::balance_added $count
      set added [expr {$count * $::balance_delay}]
    }
    if {$node} {
      balance_walk [balance_output $iterm] $target [expr {$inserted + $added}]
    }
  }
}

proc balance_register_range {} {
  set low 1e9
  set high 0
  foreach pin [all_registers -clock_pins] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list $low $high]
}

set balance_index 0
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  lassign [balance_register_range] low high
  set balance_latest {}
  set latest -1
  foreach iterm [$clk_net getITerms] {
    if {[$iterm isInputSignal] && ([balance_is_node $iterm] || [balance_is_register $iterm])} {
      set latest [expr {max($latest, [balance_latest_below $iterm])}]
    }
  }
  if {$round == 1} {
    set balance_target $latest
  }
  set balance_added 0
  balance_walk $clk_net $balance_target 0
  puts [format "clock balance round %d: registers from %.1f to %.1f ps at SS, %d delay buffers added" \
    $round $low $high $balance_added]
  if {!$balance_added} break
}
estimate_parasitics -placement
sta::worst_slack_cmd max
puts [format "clock balance: registers from %.1f to %.1f ps at SS after %d delay buffers" \
  {*}[balance_register_range] $balance_index]
