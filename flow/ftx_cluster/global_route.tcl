# ftx_cluster global routing layers

# Signals use M2 to M7, and only M7 may cross a partition. Clock nets keep to M5 to M7,
# the layers whose resistance the tree was built for (clock.tcl).
set_routing_layers -signal M2-M7 -clock M5-M7

# The platform reserves 25% of every layer. Among the DLP registers at the south channel's
# east end that left 22 gcells over after 30 rounds, and the router itself asks for 13%.
set_global_routing_layer_adjustment M2-M7 0.13

# Crossings of the partition row on M7
# The gaps between partitions were open on M1 to M6, and a repair-buffered signal crossed
# the row on M3 with 630 ps of slew at its load. Obstructions over the gaps and the edge
# strips leave M7 for every crossing. No pin stands on the east or west edge in the row.
proc block_partition_gaps {} {
  set block [ord::get_db_block]
  set ports {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ftx_port"} {
      lappend ports [list [[$inst getBBox] xMin] $inst]
    }
  }
  if {[llength $ports] != 8} {
    error "global_route: expected eight partitions, found [llength $ports]"
  }
  set ports [lsort -integer -index 0 $ports]
  set die [$block getDieArea]
  set first [[lindex $ports 0 1] getBBox]
  set bottom [$first yMin]
  set top [$first yMax]
  set gaps {}
  set left [$die xMin]
  foreach entry $ports {
    set box [[lindex $entry 1] getBBox]
    lappend gaps [list $left [$box xMin]]
    set left [$box xMax]
  }
  lappend gaps [list $left [$die xMax]]

  # Already there: an obstruction on M3 over the gap west of port 1
  lassign [lindex $gaps 1] x1 x2
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M3" && [$box xMin] == $x1 && [$box xMax] == $x2
        && [$box yMin] == $bottom && [$box yMax] == $top} {
      puts "global_route: the partition row's gaps are blocked already"
      return
    }
  }

  set tech [[ord::get_db] getTech]
  set count 0
  foreach gap $gaps {
    lassign $gap x1 x2
    if {$x2 <= $x1} continue
    foreach name {M1 M2 M3 M4 M5 M6} {
      odb::dbObstruction_create $block [$tech findLayer $name] $x1 $bottom $x2 $top
      incr count
    }
  }
  puts "global_route: $count obstructions on M1 to M6 over [llength $gaps] gaps and strips of the partition row"
}
block_partition_gaps
