# Flat timing of the cluster in one mode at one corner, run by sta from the project's root

source [file join [file dirname [info script]] flat_timing_load.tcl]

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set clocks [setting FLAT_CLOCKS propagated]
set result_file [setting FLAT_RESULT build/checks_timing/flat/${mode}_$corner.txt]
set extra_sdc [setting FLAT_EXTRA_SDC ""]
set unannotated_limit 20
file mkdir [file dirname $result_file]
set figures {}

proc finish {} {
  global result_file figures flat_failures flat_lines mode corner
  set out [open $result_file w]
  puts $out "mode $mode"
  puts $out "corner $corner"
  dict for {name value} $figures {
    puts $out "figure $name $value"
  }
  foreach line $flat_lines {
    puts $out "line $line"
  }
  puts $out "failures $flat_failures"
  close $out
  puts "$flat_failures failed ($mode, $corner)"
  exit [expr {$flat_failures ? 1 : 0}]
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Load pins and output ports on the net of a driver pin or input port; a name that
# matches neither counts as loaded
proc net_loads {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    return 1
  }
  if {![llength $net]} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
    + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
}

proc run {} {
  global mode corner clocks extra_sdc unannotated_limit figures flat_partitions result_file
  verdict [expr {$mode in {func shift} && $corner in {slow fast} && $clocks in {propagated ideal}}] \
    "mode $mode, corner $corner, clocks $clocks"
  if {![flat_load $mode $corner]} {
    return
  }
  global flat_failures
  if {$flat_failures} {
    return
  }

  # Annotation
  # A driver whose loads are not all reached by its extracted network counts as
  # unannotated. Ports that drive nothing have no network and are left out.
  set listing [file rootname $result_file].annotation
  report_parasitic_annotation -report_unannotated > $listing
  set stream [open $listing]
  set lines [split [read $stream] "\n"]
  close $stream
  set counted 0
  set section ""
  set missing {}
  foreach line $lines {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
      set section $kind
      incr counted
      continue
    }
    if {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
      if {[net_loads $name]} {
        lappend missing "$name ($section)"
      }
    }
  }
  verdict [expr {$counted == 2}] "parasitic annotation report read ($listing)"
  verdict [expr {[llength $missing] <= $unannotated_limit}] \
    "drivers with loads but without extracted parasitics: [llength $missing] (at most $unannotated_limit: [lrange $missing 0 3])"
  dict set figures unannotated [llength $missing]

  # Constraints
  if {![flat_constraints $mode $clocks $extra_sdc]} {
    return
  }

  foreach clock {clk_link clk_apb} {
    if {[info exists ::port_budget_chosen($clock)]} {
      note "port budgets of $clock against $::port_budget_chosen($clock)"
    } else {
      note "port budgets of $clock: no reference register chosen"
    }
  }

  # Slew and capacitance at every leaf pin, against the Liberty limits that the partition
  # views do not carry across their pins
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  dict set figures slew_violations $slews
  dict set figures capacitance_violations $caps
  verdict [expr {$slews == 0}] "pins over their slew limit: $slews"
  verdict [expr {$caps == 0}] "pins over their capacitance limit: $caps"
  set electrical [file rootname $result_file].electrical
  report_check_types -max_slew -max_capacitance -violators > $electrical
  if {$slews || $caps} {
    note "slew and capacitance violators in $electrical"
  }

  # Setup and hold
  set setup [ps [sta::worst_slack_cmd max]]
  set hold [ps [sta::worst_slack_cmd min]]
  dict set figures setup_ps $setup
  dict set figures hold_ps $hold
  verdict [expr {$setup >= 0}] "worst setup slack $setup ps"
  verdict [expr {$hold >= 0}] "worst hold slack $hold ps"
  set paths [file rootname $result_file].paths
  report_checks -path_delay max -group_path_count 20 -format end > $paths
  report_checks -path_delay min -group_path_count 20 -format end >> $paths
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} >> $paths
  report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} >> $paths
  note "worst paths in $paths"

  # Hold inside each partition copy
  # Paths that start and end on registers or SRAMs of the same copy, to set beside the
  # partition's own run.
  set inside {}
  for {set index 0} {$index < $flat_partitions} {incr index} {
    set cells [copy_sequentials $index]
    set ends [find_timing_paths -path_delay min -from $cells -to $cells -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      verdict 0 "u_port$index has timed paths inside it"
      continue
    }
    set slack [format %.1f [get_property [lindex $ends 0] slack]]
    dict set figures hold_inside_u_port${index}_ps $slack
    lappend inside $slack
  }
  if {[llength $inside]} {
    set worst [tcl::mathfunc::min {*}$inside]
    dict set figures hold_inside_ps $worst
    note "hold inside the partition copies $worst ps at worst ([join $inside {, }])"
  }
}

if {[catch {run} message]} {
  verdict 0 "flat timing stopped: $message"
}
finish
