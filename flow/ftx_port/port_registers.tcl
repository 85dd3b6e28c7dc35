# Port registers near the mean clock arrival, sourced by clock.tcl once the tree is built
#
# Port budgets count from the mean clock arrival at the registers, and the registers on
# port paths must lie close to it at every corner. The free register tree is deeper than
# the gated subtrees, so some free port registers (the ACK/NAK inputs among them) came
# 60 to 90 ps after the mean. Each such group of registers on one leaf net gets a clock
# buffer of the leaf's type at its centre, fed from the tree net above the leaf whose
# arrival brings the group nearest the mean at both corners.

set port_register_tolerance 20.0

# Arrivals for this step come from a clock wire of 32 ohm/um and 0.165 fF/um. On M5's
# 19 ohm/um the long trunks of the free register tree read 9 ps a stage short of their
# extracted delay, and the free port registers came 20 to 40 ps later once routed than
# this step had placed them (port-route-3). Read back on that tree, the higher figure
# brings free leaves and clock gates within 7 ps of each other. The tree and the repairs
# keep M5's figure, with which the routed hold was met.
set_wire_rc -clock -resistance 0.032 -capacitance 0.165
estimate_parasitics -placement

proc port_register_arrivals {pins} {
  set early 0.0
  set late 0.0
  foreach pin $pins {
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
  }
  set count [expr {max(1, [llength $pins])}]
  return [list [expr {$early / $count}] [expr {$late / $count}]]
}

# Registers on port paths
# Scan ports reach every flop or a chain's ends, and test_mode is static: left out.
set data_inputs {}
foreach port [all_inputs] {
  if {![regexp {^(clk_link|scan_|test_mode)} [get_name $port]]} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_name $port]]} {
    lappend data_outputs $port
  }
}
set port_register_insts {}
set clock_pin_of [dict create]
foreach cell [concat [get_fanout -from $data_inputs -flat -endpoints_only -only_cells] \
                     [get_fanin -to $data_outputs -flat -startpoints_only -only_cells]] {
  set inst [sta::sta_to_db_inst $cell]
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $clock_pin_of $inst]} {
    lappend port_register_insts $inst
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        dict set clock_pin_of $inst $pin
      }
    }
  }
}

set all_clock_pins [concat $ungated_clock_pins $gated_clock_pins]
lassign [port_register_arrivals $all_clock_pins] mean_early mean_late
puts [format "port registers: %d, mean clock arrival %.1f ps (fast) and %.1f ps (slow)" \
  [llength $port_register_insts] $mean_early $mean_late]

# Free port registers off the mean, by leaf net
set groups [dict create]
set gated_off 0
foreach inst $port_register_insts {
  set name [$inst getName]
  set pin [dict get $clock_pin_of $inst]
  set early [expr {[get_property $pin arrival_min_rise] - $mean_early}]
  set late [expr {[get_property $pin arrival_max_rise] - $mean_late}]
  if {abs($early) <= $port_register_tolerance && abs($late) <= $port_register_tolerance} continue
  set leaf [[$inst findITerm CLK] getNet]
  if {![llength [tree_path $leaf]]} {
    incr gated_off
    puts [format "port registers: %s is gated, %+.1f ps (fast) %+.1f ps (slow) from the mean" $name $early $late]
    continue
  }
  dict lappend groups [$leaf getName] $inst
}

set dbu [$block getDbUnitsPerMicron]
dict for {leaf_name insts} $groups {
  set leaf [$block findNet $leaf_name]
  set path [tree_path $leaf]
  set leaf_master ""
  foreach term [$leaf getITerms] {
    if {[$term isOutputSignal]} {
      set leaf_master [[$term getInst] getMaster]
    }
  }

  # Buffer at the group's centre
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $insts]}]
  set y [expr {$y / [llength $insts]}]
  set buffer_name "port_clock_[string map {. _ / _ [ _ ] _} $leaf_name]"
  set buffer [odb::dbInst_create $block $leaf_master $buffer_name]
  set net [odb::dbNet_create $block "${buffer_name}_net"]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach term [$buffer getITerms] {
    if {[$term isOutputSignal]} {
      $term connect $net
    } elseif {[$term isInputSignal]} {
      set buffer_input $term
    }
  }
  set pins {}
  foreach inst $insts {
    set term [$inst findITerm CLK]
    $term disconnect
    $term connect $net
    lappend pins [dict get $clock_pin_of $inst]
  }

  # Feeding net, nearest the mean at the worse corner
  set chosen ""
  set best 1e9
  foreach tree_net $path {
    $buffer_input disconnect
    $buffer_input connect $tree_net
    estimate_parasitics -placement
    lassign [port_register_arrivals $pins] early late
    set error [expr {max(abs($early - $mean_early), abs($late - $mean_late))}]
    puts [format "port registers: %d on %s from %s: %+.1f ps (fast) %+.1f ps (slow)" \
      [llength $insts] $leaf_name [$tree_net getName] [expr {$early - $mean_early}] [expr {$late - $mean_late}]]
    if {$error < $best} {
      set chosen $tree_net
      set best $error
    } else {
      # Earlier levels only move the group further from the mean
      break
    }
  }
  $buffer_input disconnect
  $buffer_input connect $chosen
  puts "port registers: [llength $insts] on $leaf_name now clocked from [$chosen getName] by $buffer_name"
}
puts "port registers: [dict size $groups] groups moved, $gated_off gated registers off the mean left as they are"
set_wire_rc -clock -layer M5
estimate_parasitics -placement
