# Names of cells and nets that the optimizer adds at the top module with a
# hierarchical-looking name: the tree's clock-gate clones are named from the
# gate they copy (clone_1_u_distributor/u_payload_gate/u_cell) with a bare
# divider, which a reader of the SPEF takes for a path through a module
# instance that does not exist (STA-1648 and STA-1650 on the first routed
# top). The divider is escaped, as the tree builder does in its own names
# (clkbuf_0_u_distributor\/payload_clk).

proc escape_divider {name} {
  regsub -all {([^\\])/} $name {\1\\/} name
  return $name
}

# The part of a name before its last bare divider, or "" without one
proc name_scope {name} {
  set scope ""
  foreach {match before} [regexp -all -inline -indices {[^\\](/)} $name] {
    set scope [string range $name 0 [expr {[lindex $before 0] - 1}]]
  }
  return $scope
}

proc escape_stray_dividers {block} {
  set scopes {}
  foreach modinst [$block getModInsts] {
    dict set scopes [$modinst getHierarchicalName] 1
  }
  set renamed 0
  foreach inst [$block getInsts] {
    set scope [name_scope [$inst getName]]
    if {$scope ne "" && ![dict exists $scopes $scope]} {
      $inst rename [escape_divider [$inst getName]]
      incr renamed
    }
  }
  foreach net [$block getNets] {
    set scope [name_scope [$net getName]]
    if {$scope ne "" && ![dict exists $scopes $scope]} {
      $net rename [escape_divider [$net getName]]
      incr renamed
    }
  }
  puts "names: $renamed cells and nets outside any module instance had their divider escaped"
}
