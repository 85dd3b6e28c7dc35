# The whole cluster linked flat in one OpenSTA session

source [file join [file dirname [info script]] flat_timing_libs.tcl]

set flat_failures 0
set flat_lines {}
proc verdict {ok text} {
  global flat_failures flat_lines
  set line [format "%-5s %s" [expr {$ok ? "pass" : "FAIL"}] $text]
  puts $line
  lappend flat_lines $line
  if {!$ok} {
    incr flat_failures
  }
}
proc note {text} {
  global flat_lines
  set line "note  $text"
  puts $line
  lappend flat_lines $line
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set flat_partitions 8
set flat_top ftx_cluster
set flat_partition ftx_port
set flat_top_results build/ftx_cluster/results/asap7/ftx_cluster/base
set flat_port_results build/ftx_port/results/asap7/ftx_port/base

proc flat_files {} {
  global flat_top_results flat_port_results
  return [dict create \
    top_netlist [setting FLAT_TOP_NETLIST $flat_top_results/6_final.v] \
    port_netlist [setting FLAT_PORT_NETLIST $flat_port_results/6_final.v] \
    top_spef [setting FLAT_TOP_SPEF $flat_top_results/6_final.spef] \
    port_spef [setting FLAT_PORT_SPEF $flat_port_results/6_final.spef]]
}

# Leaf instances under a partition copy that launch or capture data: registers and SRAMs
proc copy_sequentials {index} {
  set found {}
  foreach cell [concat [all_registers -cells] [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*" *]] {
    if {[string match "u_port$index/*" [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

# Derates as the constraints set them, so that the run can show it has the
# specification's OCV
set flat_derates {}
rename ::set_timing_derate ::flat_set_timing_derate
proc ::set_timing_derate {args} {
  lappend ::flat_derates $args
  uplevel 1 [list ::flat_set_timing_derate {*}$args]
}

# {early,cell value ...} from the derates on the whole design; one limited to clock or
# data paths, an edge or some objects is left out
proc design_derates {} {
  set found {}
  foreach call $::flat_derates {
    set sides {}
    set kinds {}
    set rest {}
    foreach word $call {
      switch -- $word {
        -early { lappend sides early }
        -late { lappend sides late }
        -cell_delay { lappend kinds cell }
        -net_delay { lappend kinds net }
        -cell_check { lappend kinds check }
        default { lappend rest $word }
      }
    }
    if {[llength $rest] != 1 || ![string is double [lindex $rest 0]]} continue
    if {![llength $sides]} {
      set sides {early late}
    }
    if {![llength $kinds]} {
      set kinds {cell net check}
    }
    foreach side $sides {
      foreach kind $kinds {
        dict set found $side,$kind [lindex $rest 0]
      }
    }
  }
  return $found
}

# A verdict on the OCV that the constraints set, against the specification's percentage
proc check_ocv {percent} {
  set derates [design_derates]
  set short {}
  foreach {key bound} [list early,cell [expr {1 - $percent / 100.0}] early,net [expr {1 - $percent / 100.0}] \
                         late,cell [expr {1 + $percent / 100.0}] late,net [expr {1 + $percent / 100.0}]] {
    if {![dict exists $derates $key]} {
      lappend short "$key none"
    } elseif {([string match early* $key] && [dict get $derates $key] > $bound) || \
              ([string match late* $key] && [dict get $derates $key] < $bound)} {
      lappend short "$key [dict get $derates $key]"
    }
  }
  verdict [expr {![llength $short]}] "constraints derate cells and nets by $percent% early and late ($short)"
}

# Returns 0 when something could not be read; every reason is a verdict.
proc flat_load {mode corner} {
  global flat_partitions flat_top flat_partition
  set files [flat_files]

  # Inputs
  set missing {}
  dict for {key file} $files {
    if {![file readable $file] || [file size $file] == 0} {
      lappend missing $file
    }
  }
  set sdc flow/ftx_cluster/$mode.sdc
  if {![file readable $sdc]} {
    lappend missing $sdc
  }
  set libraries [corner_libraries $corner]
  foreach file $libraries {
    if {![file readable $file]} {
      lappend missing $file
    }
  }
  verdict [expr {![llength $missing]}] "inputs present ([llength $missing] missing: [lrange $missing 0 3])"
  if {[llength $missing]} {
    return 0
  }
  dict for {key file} $files {
    note "$key [file normalize $file]"
  }

  # Libraries
  suppress_msg 1212
  foreach file $libraries {
    read_liberty $file
  }

  # Netlists, linked flat
  read_verilog [dict get $files top_netlist]
  read_verilog [dict get $files port_netlist]
  if {[catch {link_design $flat_top} message]} {
    verdict 0 "link $flat_top: $message"
    return 0
  }
  set leaves 0
  set unlinked {}
  foreach inst [sta::network_leaf_instances] {
    incr leaves
    if {[[$inst cell] liberty_cell] eq "NULL"} {
      lappend unlinked "[get_full_name $inst] ([get_name [$inst cell]])"
    }
  }
  verdict [expr {![llength $unlinked]}] "every one of $leaves leaf cells linked to Liberty ([llength $unlinked] not: [lrange $unlinked 0 2])"
  set copies 0
  for {set index 0} {$index < $flat_partitions} {incr index} {
    set inst [get_cells -quiet u_port$index]
    if {[llength $inst] == 1 && [get_property $inst ref_name] eq $flat_partition && [get_property $inst is_hierarchical]} {
      incr copies
    }
  }
  verdict [expr {$copies == $flat_partitions}] "$copies of $flat_partitions copies u_port0 to u_port[expr {$flat_partitions - 1}] linked to the partition's netlist"

  # Parasitics
  # The top's first: OpenSTA starts a net afresh when the top's SPEF names it, and adds a
  # copy's part of a boundary net to the network already there.
  read_spef [dict get $files top_spef]
  for {set index 0} {$index < $flat_partitions} {incr index} {
    read_spef -path u_port$index [dict get $files port_spef]
  }
  return 1
}

# The flat session's constraints: the level's SDC in the mode, with sign-off's port
# budget reference (the top's own registers), the optional extra SDC, the derate check,
# the held configuration bound and the shift mode's clock gates; 0 when a file fails
proc flat_constraints {mode clocks extra_sdc} {
  if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
  }
  # The port budgets take the top's own registers' mean clock arrival as sign-off does,
  # where the partitions are macros (flow/ftx_cluster/port_reference.tcl).
  set ::port_budget_exclude "u_port*/*"
  if {[catch {read_sdc flow/ftx_cluster/$mode.sdc} message]} {
    verdict 0 "flow/ftx_cluster/$mode.sdc read: $message"
    return 0
  }
  if {$extra_sdc ne ""} {
    if {[catch {read_sdc $extra_sdc} message]} {
      verdict 0 "$extra_sdc read: $message"
      return 0
    }
    note "constraints added from $extra_sdc"
  }

  check_ocv 5

  # The top's SDC bounds the held configuration data at the partition pins, which are
  # leaf pins while the partition is a macro. Flat they are hierarchical, where OpenSTA
  # takes no -to, so the same bound is set through them.
  set held [get_pins -quiet {u_port*/cfg_write u_port*/cfg_addr[*] u_port*/cfg_wdata[*]}]
  if {[llength $held] && [get_property [lindex $held 0] is_hierarchical]} {
    set_max_delay 2500 -ignore_clock_latency -from [get_clocks clk_apb] -through $held
  }

  # OpenSTA passes no clock edge through an ICG whose SE is held high, as in scan shift,
  # and would leave every register behind a gate untimed. In shift the gate passes every
  # edge, which is modelled with SE low and the enable free.
  if {$mode eq "shift"} {
    set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
    if {[llength $gates]} {
      set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
    }
  }
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  } else {
    note "ideal clocks: for a database without a clock tree only"
  }
  return 1
}
