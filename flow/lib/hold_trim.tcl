# Smaller delay cells on setup misses, an ECO_PRE_TCL step ahead of hold_cells.tcl
#
# The flow's hold repair left up to three delay cells (HB4xp67 and HB3xp67, 300 ps at SS)
# on the top's DLP inputs, which then missed setup at SS by 19 ps with 66 ps of hold left
# at FF (clk2eco). On every path within ::hold_trim_setup ps of a setup miss, each delay
# cell steps down one size at a time (HB4 to HB3 to HB2 to HB1) while the worst hold path
# through it keeps ::hold_trim_hold ps; a step that breaks that is taken back.

set trim_setup [expr {[info exists ::hold_trim_setup] ? $::hold_trim_setup : 20.0}]
set trim_hold [expr {[info exists ::hold_trim_hold] ? $::hold_trim_hold : 15.0}]

proc hold_slack_through {inst_name} {
  set pins [get_pins -quiet $inst_name/Y]
  if {$pins eq ""} {
    error "hold trim: no output Y on $inst_name"
  }
  set paths [find_timing_paths -path_delay min -through $pins]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

set ends {}
foreach path [find_timing_paths -path_delay max -slack_max $trim_setup -group_path_count 5000 -endpoint_path_count 1] {
  lappend ends [get_full_name [get_property $path endpoint]]
}
puts "hold trim: [llength $ends] endpoints within $trim_setup ps of a setup miss"

set trimmed [dict create]
set steps 0
foreach end $ends {
  set path [lindex [find_timing_paths -path_delay max -to [get_pins $end]] 0]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    if {[regexp {^HB[2-4]xp67_ASAP7_75t_[RLS]+$} [get_property $cell ref_name]]} {
      lappend cells [get_full_name $cell]
    }
  }
  foreach name $cells {
    while {1} {
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      if {![regexp {^HB([2-4])(xp67_ASAP7_75t_[RLS]+)$} $master -> size rest]} break
      set smaller [lindex [get_lib_cells */HB[expr {$size - 1}]$rest] 0]
      if {$smaller eq ""} break
      set before [hold_slack_through $name]
      replace_cell $cell $smaller
      set after [hold_slack_through $name]
      if {$after < $trim_hold} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
        break
      }
      dict set trimmed $name [get_property [get_cells $name] ref_name]
      incr steps
      puts [format "hold trim: %s %s to %s, hold %.1f to %.1f ps" $name $master \
        [get_property [get_cells $name] ref_name] $before $after]
    }
  }
}
puts "hold trim: [dict size $trimmed] delay cells made smaller in $steps steps"
