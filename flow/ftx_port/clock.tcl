# ftx_port clock tree, sourced before and after clock_tree_synthesis

source [file join [file dirname [info script]] .. lib report.tcl]
set block [ord::get_db_block]

# Before the tree
# The SRAM clock pins leave the net, so the tree builder balances the registers alone
# instead of putting the SRAMs on a macro tree of their own. Clock wires are estimated on
# M5, the middle of the clock layers M4 to M6, not at the platform's average of all layers.
if {![info exists ::sram_clock_pins]} {
  source [file join [file dirname [info script]] input_registers.tcl]
  set_wire_rc -clock -layer M5
  set ::sram_clock_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      set pin [$inst findITerm clk]
      lappend ::sram_clock_pins $pin
      $pin disconnect
    }
  }
  return
}

# Tree nets from a leaf up to clk_link, through buffers and inverters only, so never
# through a clock gate; empty if the leaf is gated.
proc tree_path {net} {
  set path {}
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    lappend path $net
    if {[llength [$net getBTerms]]} {
      if {[[lindex [$net getBTerms] 0] getName] eq "clk_link"} {
        return $path
      }
      return {}
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CLKBUF)} [[$driver getMaster] getName]]} {
      return {}
    }
    set net NULL
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        set net [$pin getNet]
      }
    }
  }
  return {}
}

# Worst slack of the paths that args select, over both corners
proc worst_slack {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return 1e9
  }
  return [get_property [lindex $ends 0] slack]
}

# Registers behind a clock gate and those on the free tree
set ungated {}
set gated_clock_pins {}
set ungated_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set pin [get_pins [$inst getName]/CLK]
  if {[llength [tree_path [[$inst findITerm CLK] getNet]]]} {
    lappend ungated $inst
    lappend ungated_clock_pins $pin
  } else {
    lappend gated_clock_pins $pin
  }
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

# Mean clock arrival of a group of pins, early at the fast corner (min) or late at the
# slow one (max)
proc mean_arrival {pins side} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_${side}_rise]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Gated against free registers
# The tree builder balances the clock gates' subtrees against the free register tree with
# delay buffers, and one of them landed on the register tree's trunk: the 1,582 free
# registers came 20 ps after the 4,733 gated ones at the fast corner, which cost hold
# buffers on the scan links between the groups and on the inputs of the free registers.
# Delay buffers leave the later group's trunk, nearest the root first, while each takes
# away more than half of the gap at the fast corner, where hold is tightest.
while {1} {
  set gap [expr {[mean_arrival $ungated_clock_pins min] - [mean_arrival $gated_clock_pins min]}]
  set slow_gap [expr {[mean_arrival $ungated_clock_pins max] - [mean_arrival $gated_clock_pins max]}]
  puts [format "clock: free registers %+.1f ps from the gated ones at the fast corner, %+.1f ps at the slow one" \
    $gap $slow_gap]
  if {$gap > 0} {
    set trunk [tree_path [[[lindex $ungated 0] findITerm CLK] getNet]]
  } else {
    set trunk [tree_path [[[lindex $gates 0] findITerm CLK] getNet]]
  }
  set delay_buffer ""
  foreach net [lreverse $trunk] {
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && [string match delaybuf* [[$term getInst] getName]]} {
        set delay_buffer [$term getInst]
      }
    }
    if {$delay_buffer ne ""} break
  }
  if {$delay_buffer eq ""} break
  set delay [expr {[get_property [get_pins [$delay_buffer getName]/Y] arrival_min_rise] \
                 - [get_property [get_pins [$delay_buffer getName]/A] arrival_min_rise]}]
  if {abs($gap) <= $delay / 2} break

  set input_net [[$delay_buffer findITerm A] getNet]
  set output_net [[$delay_buffer findITerm Y] getNet]
  if {[llength [$output_net getBTerms]]} {
    error "clock: [$delay_buffer getName] drives a port"
  }
  puts [format "clock: %s (%.1f ps) leaves the trunk" [$delay_buffer getName] $delay]
  foreach term [$output_net getITerms] {
    if {[$term getInst] ne $delay_buffer} {
      $term disconnect
      $term connect $input_net
    }
  }
  odb::dbInst_destroy $delay_buffer
  odb::dbNet_destroy $output_net
  estimate_parasitics -placement
}

# Port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
estimate_parasitics -placement

# Scan chains in runs of one clock leaf
source [file join [file dirname [info script]] .. lib scan_leaf_order.tcl]
scan_leaf_order $block
estimate_parasitics -placement

# SRAM clocks
# fakeram needs 50 ps of hold on every input at every corner, against the 20 to 30 ps
# clock-to-Q of the fast corner. On a leaf net, level with its registers, every SRAM input
# took about five hold buffers. Each SRAM gets a clock buffer of the tree's leaf type
# beside its pin instead, fed from the net that many levels above its nearest register's
# leaf that the inputs meet hold. The read path to the read data register gains what the
# inputs gain, and its hold bounds how early the SRAM may be clocked.
foreach pin $::sram_clock_pins {
  set sram [$pin getInst]
  set name [$sram getName]
  set pin_box [$pin getBBox]
  set nearest ""
  set best 0
  foreach inst $ungated {
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "clock: no register on the ungated tree for $name"
  }
  set path [tree_path [[$nearest findITerm CLK] getNet]]

  set leaf_driver ""
  foreach term [[lindex $path 0] getITerms] {
    if {[$term isOutputSignal]} {
      set leaf_driver [[$term getInst] getMaster]
    }
  }
  set buffer_name "sram_clock_[string map {. _ / _} $name]"
  set buffer [odb::dbInst_create $block $leaf_driver $buffer_name]
  set net [odb::dbNet_create $block "${buffer_name}_net"]
  $net setSigType CLOCK
  set dbu [$block getDbUnitsPerMicron]
  set sram_box [$sram getBBox]
  set inward [expr {2 * [$pin_box xMin] < [$sram_box xMin] + [$sram_box xMax] ? -4 * $dbu : 4 * $dbu}]
  $buffer setLocation [expr {[$pin_box xMin] + $inward}] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  $pin connect $net
  foreach term [$buffer getITerms] {
    if {[$term isOutputSignal]} {
      $term connect $net
    } elseif {[$term isInputSignal]} {
      set buffer_input $term
    }
  }

  set clock_pin [get_pins $name/clk]
  set inputs {}
  foreach input [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {[get_property $input lib_pin_name] ne "clk"} {
      lappend inputs $input
    }
  }
  set chosen ""
  set best_margin -1e9
  set level 0
  foreach tree_net $path {
    $buffer_input disconnect
    $buffer_input connect $tree_net
    estimate_parasitics -placement
    set input_hold [worst_slack -path_delay min -to $inputs]
    set read_hold [worst_slack -path_delay min -from $clock_pin]
    set read_setup [worst_slack -path_delay max -from $clock_pin]
    puts [format "clock: %s at level %d (%s): input hold %.1f, read hold %.1f, read setup %.1f ps" \
      $name $level [$tree_net getName] $input_hold $read_hold $read_setup]
    set margin [expr {min($input_hold, $read_hold)}]
    if {$margin > $best_margin} {
      set chosen $tree_net
      set best_margin $margin
    }
    if {$input_hold >= $::env(HOLD_SLACK_MARGIN)} break
    incr level
  }
  $buffer_input disconnect
  $buffer_input connect $chosen
  puts "clock: $name clocked from [$chosen getName] by $buffer_name"
}
estimate_parasitics -placement

# Port registers near the mean arrival
source [file join [file dirname [info script]] port_registers.tcl]

puts "\nHold before repair"
report_hold_endpoints

repair_timing_helper
detailed_placement
estimate_parasitics -placement

puts "\nAfter repair"
report_corner_slacks
report_hold_endpoints
report_inserted_buffers
