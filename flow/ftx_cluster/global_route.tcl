# ftx_cluster global routing layers

# Signals use M2 to M7, and only M7 may cross a partition. Clock nets keep to M5 to M7,
# the layers whose resistance the tree was built for (clock.tcl).
set_routing_layers -signal M2-M7 -clock M5-M7

# The platform reserves 25% of every layer. Among the DLP registers at the south channel's
# east end that left 22 gcells over after 30 rounds, and the router itself asks for 13%.
set_global_routing_layer_adjustment M2-M7 0.13

# Crossings of the partition row on M7
# The partitions' abstracts leave M1 to M6 open in the gaps between them and along their
# own side edges, and a repair-buffered signal crossed the row on M3 with 630 ps of slew
# at its load. Obstructions on M1 to M6 over the whole row, short of the partitions' pin
# edges by 2 um, leave M7 for every crossing. No top pin stands on the east or west edge
# within the row (pins.tcl).
proc block_partition_row {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set partition [$block findInst u_port0]
  if {$partition eq "NULL"} {
    error "global_route: no partition u_port0"
  }
  set die [$block getDieArea]
  set bottom [expr {[[$partition getBBox] yMin] + 2 * $dbu}]
  set top [expr {[[$partition getBBox] yMax] - 2 * $dbu}]
  set tech [[ord::get_db] getTech]

  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M3" && [$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]
        && [$box yMin] == $bottom && [$box yMax] == $top} {
      puts "global_route: the partition row is blocked already"
      return
    }
  }
  foreach name {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $name] [$die xMin] $bottom [$die xMax] $top
  }
  puts "global_route: M1 to M6 blocked over the partition row"
}
block_partition_row
