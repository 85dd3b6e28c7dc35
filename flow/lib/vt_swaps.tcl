# Threshold-voltage swaps from a list (ECO_PRE_TCL of eco.tcl, run before the incremental
# global route starts, so that every cell keeps its place and wires)
#
# ECO_VT_SWAPS: the list, a line each: instance, its master, the new master, as
# flow/lib/vt_whatif.tcl writes them. A cell that is not the master its line names stops
# the round. A line may also name another drive strength; eco.tcl then legalizes the
# cell and routes its nets again.

set swaps_file $::env(ECO_VT_SWAPS)
set handle [open $swaps_file]
set count 0
foreach line [split [read $handle] \n] {
  if {[string match #* $line] || [llength $line] == 0} continue
  if {[llength $line] != 3} {
    error "vt_swaps: unreadable line '$line' in $swaps_file"
  }
  lassign $line name from to
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    error "vt_swaps: no cell $name"
  }
  if {[get_property $cell ref_name] ne $from} {
    error "vt_swaps: $name is [get_property $cell ref_name], not $from"
  }
  set lib_cell [lindex [get_lib_cells -quiet */$to] 0]
  if {$lib_cell eq ""} {
    error "vt_swaps: no library cell $to"
  }
  replace_cell $cell $lib_cell
  incr count
}
close $handle
puts "vt_swaps: $count cells swapped from $swaps_file"
