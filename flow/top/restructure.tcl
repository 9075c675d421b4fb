# cti_top: enable cones of the tree builder's gate copies, rebuilt beside
# each copy. Sourced by the clock-tree stage, after its repair, and by the
# ECO (flow/common/eco.tcl calls eco_restructure ahead of its repair).

# Enable cones of the tree builder's gate copies
# A copy of a large clock gate stands among the registers that it takes, but
# its enable still comes from the logic by the original gate: on top-route-2
# the distributor's enable ran from ingress_valid at the west edge 256 um
# east to that logic and back to the copy beside the port (-104.4 ps on
# extracted parasitics). For each copy whose enable misses setup, the cells
# of the worst path after its start point's driver are duplicated beside the
# copy, buffers left out; each duplicate takes its other inputs from the
# same nets, and the copy takes its enable from the last duplicate. An
# input from a driver farther than eco_side_reach (um) goes through a buffer
# beside that driver: taken directly, the far load came in after the
# parasitics were read, repair saw no wire on those nets, and the first try
# left them with up to 582 ps of slew and a reset path 51.5 ps short. The
# buffer at the driver then drove the whole way alone, and one such net of
# 250 um on the lower layers, again new to repair, came out at 548.9 ps of
# slew (top-route-2): further buffers now stand on the way to the copy, at
# most eco_side_step (um) apart. Buffers left without a load are removed.
set eco_side_reach 20.0
set eco_side_step 60.0
set eco_side_buffer BUFx12f_ASAP7_75t_SL
set eco_side_count 0
# Names of the new cells and nets begin with restructure_prefix, which the
# clock-tree stage sets to a prefix of its own
if {![info exists restructure_prefix]} {
  set restructure_prefix eco_enable
}
proc eco_restructure {} {
  set prefix $::restructure_prefix
  set block [ord::get_db_block]
  # Paths are read in full before the netlist changes
  set jobs {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    set points [get_property $path points]
    set enable [sta::sta_to_db_pin [get_property [lindex $points end] pin]]
    if {$enable eq "NULL"} continue
    set copy [$enable getInst]
    if {![string match clone_* [$copy getName]] || ![regexp {^ICG} [[$copy getMaster] getName]]} continue
    # (input, output) of each cell on the path, in order
    set stages {}
    set previous ""
    foreach point [lrange $points 0 end-1] {
      set pin [sta::sta_to_db_pin [get_property $point pin]]
      if {$pin eq "NULL"} continue
      if {[$pin isInputSignal]} {
        set previous $pin
      } elseif {$previous ne "" && [$pin getInst] eq [$previous getInst]} {
        lappend stages [list $previous $pin]
      }
    }
    # The start point's driver (a port's input buffer or a register) stays
    set logic {}
    foreach stage [lrange $stages 1 end] {
      if {![regexp {^BUF} [[[[lindex $stage 0] getInst] getMaster] getName]]} {
        lappend logic $stage
      }
    }
    if {[llength $logic]} {
      lappend jobs [list $enable $logic]
    }
  }
  set duplicated 0
  foreach job $jobs {
    lassign $job enable logic
    set copy [$enable getInst]
    set box [$copy getBBox]
    set net [[lindex $logic 0 0] getNet]
    foreach stage $logic {
      lassign $stage input output
      set original [$input getInst]
      set twin [odb::dbInst_create $block [$original getMaster] ${prefix}_[incr duplicated]]
      foreach iterm [$original getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set term [[$iterm getMTerm] getName]
        if {$term eq [[$input getMTerm] getName]} {
          [$twin findITerm $term] connect $net
          continue
        }
        # Another input: from a far driver through a buffer of its own
        # beside that driver, so that the driver's net keeps its extracted
        # load and the long wire is the buffer's
        set side [$iterm getNet]
        set driver ""
        foreach other [$side getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver ne ""} {
          set from [$driver getBBox]
          set distance [expr {abs([$from xMin] - [$box xMin]) + abs([$from yMin] - [$box yMin])}]
          set dbu [$block getDbUnitsPerMicron]
          if {$distance > $::eco_side_reach * $dbu} {
            set steps [expr {int(ceil(double($distance) / ($::eco_side_step * $dbu)))}]
            for {set step 0} {$step < $steps} {incr step} {
              set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::eco_side_buffer] ${prefix}_side_[incr ::eco_side_count]]
              [$buffer findITerm A] connect $side
              set side [odb::dbNet_create $block ${prefix}_side_${::eco_side_count}_net]
              [$buffer findITerm Y] connect $side
              $buffer setLocation [expr {[$from xMin] + round(($step / double($steps)) * ([$box xMin] - [$from xMin]))}] \
                [expr {[$from yMin] + round(($step / double($steps)) * ([$box yMin] - [$from yMin]))}]
              $buffer setPlacementStatus PLACED
            }
          }
        }
        [$twin findITerm $term] connect $side
      }
      set net [odb::dbNet_create $block ${prefix}_${duplicated}_net]
      [$twin findITerm [[$output getMTerm] getName]] connect $net
      $twin setLocation [$box xMin] [$box yMin]
      $twin setPlacementStatus PLACED
    }
    set old [$enable getNet]
    $enable disconnect
    $enable connect $net
    # Buffers that drove only the copy's enable
    while {$old ne "NULL"} {
      set loads 0
      set driver ""
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        } elseif {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$loads || $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
      set next [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
      set old $next
    }
    puts "$prefix: enable of [$copy getName] from [llength $logic] duplicated cells beside it"
  }
  puts "$prefix: $duplicated cells duplicated for the enables of gate copies"
}
