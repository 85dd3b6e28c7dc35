# Clock arrival at the partitions' clock pins and at the top's own registers

# Insertion delay of the partition's clock pin at one corner, from its view
proc partition_insertion {corner} {
  set file [open [file join $::env(PORT_VIEWS) ftx_port_$corner.lib]]
  set text [read $file]
  close $file
  if {![regexp {pin\("clk_link"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} \
          $text -> delay]} {
    error "clock_report: no max_clock_tree_path on clk_link in the $corner view"
  }
  return $delay
}

# Rising-edge arrival midway between early and late, in ps
proc clock_arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

# With several corners loaded the arrivals are the worst over them; the views' insertion
# delays are taken from the named corner.
proc report_partition_clocks {{corner slow}} {
  set top {}
  foreach pin [all_registers -clock_pins -clock clk_link] {
    if {[regexp {^u_port\d+/} [get_full_name $pin]]} continue
    lappend top [clock_arrival $pin]
  }
  if {![llength $top]} {
    error "clock_report: no top register on clk_link"
  }
  set mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
  puts [format "clock_report: %d top clk_link registers, arrival %.1f to %.1f ps, mean %.1f ps (%s)" \
    [llength $top] [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] $mean $corner]

  set insertion [partition_insertion $corner]
  set rows {}
  puts [format "%-10s %10s %10s %10s %12s" partition "pin ps" "inside ps" "flops ps" "vs mean ps"]
  foreach pin [get_pins u_port*/clk_link] {
    set arrival [clock_arrival $pin]
    set flops [expr {$arrival + $insertion}]
    lappend rows [format "%-10s %10.1f %10.1f %10.1f %12.1f" [lindex [split [get_full_name $pin] /] 0] \
      $arrival $insertion $flops [expr {$flops - $mean}]]
  }
  puts [join [lsort $rows] "\n"]
}

# Registers whose clock passes through the given buffer, through buffers and inverters
proc registers_below {root} {
  set found {}
  set nets [list [get_nets -of_objects [get_pins -of_objects [get_cells $root] -filter "direction == output"]]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin is_register_clock]} {
        lappend found $pin
      } elseif {[regexp {^(BUF|INV)} [get_property [get_lib_cells -of_objects $cell] name]]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  return $found
}

proc mean_late_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Buffers in front of a register tree's root until its registers' mean late arrival is
# within half a buffer of the other registers of the same clock.
proc balance_register_tree {root buffer} {
  set below [registers_below $root]
  if {![llength $below]} {
    error "clock_report: no register below $root"
  }
  if {![regexp {^clkbuf_regs_\d+_(.+)$} $root -> clock]} {
    error "clock_report: $root is not a register tree root"
  }
  set others {}
  set inside [dict create]
  foreach pin $below {
    dict set inside [get_full_name $pin] 1
  }
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {![dict exists $inside [get_full_name $pin]] && ![regexp {^u_port\d+/} [get_full_name $pin]]} {
      lappend others $pin
    }
  }
  if {![llength $others]} {
    return
  }
  set target [mean_late_arrival $others]
  set input [get_pins -of_objects [get_cells $root] -filter "direction == input"]
  set location [[[ord::get_db_block] findInst $root] getLocation]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xy [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
  set step 0.0
  for {set count 0} {$count < 24} {incr count} {
    set early [mean_late_arrival $below]
    set gap [expr {$target - $early}]
    if {$gap < $step / 2} break
    insert_buffer -buffer_cell $buffer -net [get_nets -of_objects $input] -load_pins $input \
      -location $xy -buffer_name "${root}_delay" -net_name "${root}_delay"
    estimate_parasitics -placement
    set step [expr {[mean_late_arrival $below] - $early}]
  }
  puts [format "clock_report: %s: %d registers, %d buffers ahead, %.1f ps from the other %d registers' mean" \
    $root [llength $below] $count [expr {[mean_late_arrival $below] - $target}] [llength $others]]
}

# Buffers in front of each partition's clock pin until its flops (pin arrival plus the
# view's insertion delay at the named corner) are within half a buffer of the top
# registers' mean arrival, the reference of every partition port budget. A partition
# clocked early takes the difference out of its inputs' setup budget (cluster-route-4:
# the PHY credit inputs of ports 0, 1, 6 and 7 and the DLP trunk's far end, with the
# partitions' flops 2 to 78 ps ahead of the mean).
proc balance_partition_clocks {buffer {corner slow}} {
  set top {}
  foreach pin [all_registers -clock_pins -clock clk_link] {
    if {[regexp {^u_port\d+/} [get_full_name $pin]]} continue
    lappend top [clock_arrival $pin]
  }
  set mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
  set insertion [partition_insertion $corner]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach pin [get_pins u_port*/clk_link] {
    set name [get_full_name $pin]
    set partition [lindex [split $name /] 0]
    set iterm [$block findITerm $name]
    set box [$iterm getBBox]
    set xy [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu) + 1.0}]]
    set step 0.0
    set start [clock_arrival $pin]
    for {set count 0} {$count < 16} {incr count} {
      set arrival [clock_arrival $pin]
      set gap [expr {$mean - ($arrival + $insertion)}]
      if {$gap < $step / 2} break
      insert_buffer -buffer_cell $buffer -net [get_nets -of_objects $pin] -load_pins $pin \
        -location $xy -buffer_name "clkbuf_${partition}_delay" -net_name "clk_${partition}_delay"
      estimate_parasitics -placement
      set step [expr {[clock_arrival $pin] - $arrival}]
    }
    puts [format "clock_report: %s: %d buffers ahead of its clock pin, flops %+.1f ps from the top mean (%+.1f before)" \
      $partition $count [expr {[clock_arrival $pin] + $insertion - $mean}] [expr {$start + $insertion - $mean}]]
  }
}

# Every clk_link group to the partitions' flops
# Sign-off counts every port budget from the mean clock arrival over all registers of the
# flat layout, and the eight partitions hold about 50,500 of its 57,500 registers, so
# their flops set that mean. The tree builder left the partitions' clock pins 73 ps
# apart and the top's registers 30 to 110 ps ahead of the partitions' flops, and the east
# registers on their own buffers 158 ps ahead (cluster-route-5). The target is the latest
# group at the slow corner, a partition's flops counting from its pin arrival plus the
# view's insertion delay. Buffers go ahead of each earlier partition's clock pin, and
# ahead of the clock input of each of the top's register groups: the ungated tree's root,
# the east registers' buffers and every clock gate.

# Clock groups as {name input registers}, the registers' arrival given by a partition's
# view or their own clock pins
proc clock_groups {} {
  set groups {}
  foreach pin [get_pins u_port*/clk_link] {
    lappend groups [list [lindex [split [get_full_name $pin] /] 0] $pin {}]
  }
  set roots [concat [get_cells -quiet clkbuf_regs_*_clk_link] [get_cells -quiet clkbuf_east_*] \
                    [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]]
  foreach root $roots {
    set name [get_full_name $root]
    if {[regexp {^u_port\d+/} $name]} continue
    set registers [registers_below $name]
    if {![llength $registers]} continue
    set pin_name [expr {[string match ICG* [get_property [get_lib_cells -of_objects $root] name]] ? "CLK" : "A"}]
    set input [get_pins $name/$pin_name]
    set clocks [get_property $input clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne "clk_link"} continue
    lappend groups [list [string map {/ _ . _ [ _ ] _} $name] $input $registers]
  }
  return $groups
}

proc group_arrival {group insertion} {
  lassign $group name input registers
  if {[llength $registers]} {
    return [mean_late_arrival $registers]
  }
  return [expr {[get_property $input arrival_max_rise] + $insertion}]
}

# A chain of count buffers ahead of the group's clock input, in a column beside it
# The nets between the buffers are clock nets, which the router keeps on M5 to M7. With
# the 21 buffers ahead of the register tree stacked at one place, their vias overflowed
# two gcells by 190 after the balance at global route; in a row 2 um a buffer along the
# channel, their links overflowed M6 by 415 (both stopped). In a column, one row a buffer
# towards the middle of the channel, the links run on M5, which the tree hardly uses.
proc delay_group {group count buffer} {
  lassign $group name input registers
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[$block findITerm [get_full_name $input]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row [[[lindex [$block getRows] 0] getSite] getHeight]
  set partition [[$block findInst u_port0] getBBox]
  set core [$block getCoreArea]
  if {2 * $y >= [$partition yMin] + [$partition yMax]} {
    set middle [expr {([$partition yMax] + [$core yMax]) / 2}]
  } else {
    set middle [expr {([$core yMin] + [$partition yMin]) / 2}]
  }
  set direction [expr {$y < $middle ? 1 : -1}]
  dict incr ::clock_group_buffers $name $count
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $buffer -net [get_nets -of_objects $input] -load_pins $input \
      -location [list [expr {$x / double($dbu)}] [expr {($y + $row * $direction) / double($dbu)}]] \
      -buffer_name "${name}_delay" -net_name "${name}_delay_net"
  }

  # The whole chain in order, the buffer that drives the input nearest to it
  set pin $input
  for {set step 1} {1} {incr step} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    if {![string match "*${name}_delay*" [get_full_name $cell]]} break
    set inst [$block findInst [get_full_name $cell]]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y + $step * $row * $direction}]
    $inst setPlacementStatus PLACED
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

# Parasitics again after buffers went in: the placement estimate after the tree, or
# global routing's after it (clock_grt.tcl, which sets ::clock_refresh_command)
proc clock_refresh {} {
  if {[info exists ::clock_refresh_command]} {
    {*}$::clock_refresh_command
  } else {
    estimate_parasitics -placement
  }
}

proc balance_clock_groups {buffer {corner slow}} {
  set ::clock_group_buffers [dict create]
  set insertion [partition_insertion $corner]
  set groups [clock_groups]
  set target -1e9
  foreach group $groups {
    set target [expr {max($target, [group_arrival $group $insertion])}]
  }
  puts [format "clock_report: target %.1f ps, the latest group (%s)" $target $corner]

  set before [dict create]
  foreach group $groups {
    dict set before [lindex $group 0] [group_arrival $group $insertion]
  }

  # Rounds of buffers, each group measured again after every round
  # One buffer measured alone misleads: ahead of a heavy pin it also unloads the driver
  # above, and a 7.9 ps figure put three times too many buffers everywhere. A round adds
  # four fifths of each gap at a nominal 25 ps a buffer, and later rounds close the rest.
  set step 25.0
  for {set round 1} {$round <= 4} {incr round} {
    set added 0
    foreach group $groups {
      set gap [expr {$target - [group_arrival $group $insertion]}]
      set count [expr {$round == 1 ? int(floor(0.8 * $gap / $step)) : int(round($gap / $step))}]
      if {$count > 0} {
        delay_group $group $count $buffer
        incr added $count
      }
    }
    clock_refresh
    puts "clock_report: round $round, $added buffers"
    if {!$added} break
  }

  set total 0
  foreach group $groups {
    set name [lindex $group 0]
    set count [expr {[dict exists $::clock_group_buffers $name] ? [dict get $::clock_group_buffers $name] : 0}]
    incr total $count
    puts [format "clock_report: %-40s %4d registers, %2d buffers ahead, %+6.1f ps from the target (%+.1f before)" \
      $name [llength [lindex $group 2]] $count [expr {[group_arrival $group $insertion] - $target}] \
      [expr {[dict get $before $name] - $target}]]
  }
  puts "clock_report: $total delay buffers in all"
}
