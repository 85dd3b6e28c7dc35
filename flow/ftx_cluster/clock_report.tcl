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
