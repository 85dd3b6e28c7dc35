# ftx_cluster ECO edits ahead of the repairs, sourced by flow/lib/eco.tcl
#
# The top's tree was balanced against the partition's interim views from its clock-tree
# database; the routed views give the partition another insertion delay. Partitions whose
# flops now come early against the top's mean get buffers ahead of their clock pin, as
# the tree stage does (clock_report.tcl).
source [file join [file dirname [info script]] clock_report.tcl]
report_partition_clocks
balance_partition_clocks BUFx4_ASAP7_75t_L
report_partition_clocks

# East reset register on an earlier clock
# In cluster-route-5 the worst setup paths after global routing ran from the east reset
# register rst_east_n, at the end of the ungated register tree (784 ps after the clock
# port at the slow corner, 210 ps after the top's mean, behind the tree builder's chain
# of delay buffers), through 500 um of buffers to the east registers of both channels.
# Its input comes from the reset synchronizer with slack to spare, so it takes its clock
# from the net up its clock path that leaves the most setup slack on both sides, with
# hold from it kept above the flow's margin.
proc eco_tree_path {net} {
  set path {}
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    lappend path $net
    if {[llength [$net getBTerms]]} {
      return $path
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CLKBUF)} [[$driver getMaster] getName]]} {
      return $path
    }
    set net NULL
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        set net [$pin getNet]
      }
    }
  }
  return $path
}

proc eco_slack {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return 1e9
  }
  return [get_property [lindex $ends 0] slack]
}

set block [ord::get_db_block]
set east_reset ""
foreach inst [$block getInsts] {
  if {[regexp {^rst_east_n} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set east_reset $inst
  }
}
if {$east_reset eq ""} {
  error "eco_clocks: no east reset register rst_east_n"
}
set name [$east_reset getName]
set clock_term [$east_reset findITerm CLK]
set candidates [eco_tree_path [$clock_term getNet]]
set chosen ""
set best -1e9
set level 0
foreach net $candidates {
  $clock_term disconnect
  $clock_term connect $net
  set input_setup [eco_slack -path_delay max -to [get_pins $name/D]]
  set output_setup [eco_slack -path_delay max -from [get_pins $name/CLK]]
  set output_hold [eco_slack -path_delay min -from [get_pins $name/CLK]]
  puts [format "eco_clocks: %s from %s (level %d): input setup %.1f, output setup %.1f, output hold %.1f ps" \
    $name [$net getName] $level $input_setup $output_setup $output_hold]
  if {$output_hold >= $::env(HOLD_SLACK_MARGIN) && min($input_setup, $output_setup) > $best} {
    set chosen $net
    set best [expr {min($input_setup, $output_setup)}]
  }
  incr level
}
if {$chosen eq ""} {
  error "eco_clocks: no clock net for $name keeps its hold"
}
$clock_term disconnect
$clock_term connect $chosen
puts "eco_clocks: $name clocked from [$chosen getName]"
