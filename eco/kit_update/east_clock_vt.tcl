# The east registers' clock one threshold voltage faster, a step of the top's kit update
#
# The DLP inputs enter at the die's south-east corner and are captured by the south-east
# registers, whose clock crosses the partition row on one long M7 net (clkfeed_east_south)
# and runs through a chain of delay buffers. At 1.15 times the capacitance that clock
# comes later, the DLP inputs miss hold at FF, and the delay cells that mend them crowd the
# corner (cluster-update-4 to -7). The buffers of that clock (the feed, the chain and the
# tree under it) go from LVT or RVT to SLVT, which brings the registers' clock earlier
# and keeps every footprint, place and wire. The step is taken back whole if setup into
# those registers would keep less than ::east_clock_setup ps at the slow corner.

set east_clock_setup [expr {[info exists ::east_clock_setup] ? $::east_clock_setup : 10.0}]
set east_ends [get_pins -quiet {u_east*.dlp*/D}]
if {$east_ends eq ""} {
  error "east_clock_vt: no south-east register data pin (u_east*.dlp*/D)"
}
proc east_worst {kind ends} {
  set paths [find_timing_paths -path_delay $kind -to $ends]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}]
}
set before_setup [east_worst max $east_ends]
set before_hold [east_worst min $east_ends]
set swapped {}
foreach cell [get_cells -quiet {clkfeed_east_south* clkbuf_east_south* clkbuf_*_clk_east_south*}] {
  set master [get_property $cell ref_name]
  if {[regexp {^(BUF\w+)_ASAP7_75t_(L|R)$} $master -> base vt]} {
    lappend swapped [list [get_full_name $cell] $master]
    replace_cell $cell [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
  }
}
if {![llength $swapped]} {
  error "east_clock_vt: no LVT or RVT buffer on the south-east registers' clock"
}
set after_setup [east_worst max $east_ends]
set after_hold [east_worst min $east_ends]
if {$after_setup < $east_clock_setup && $after_setup < $before_setup} {
  foreach entry $swapped {
    lassign $entry name master
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  }
  puts [format "east_clock_vt: taken back, setup into the south-east registers %.1f ps (%.1f before)" $after_setup $before_setup]
} else {
  puts [format "east_clock_vt: %d clock buffers to SLVT; south-east registers: setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
          [llength $swapped] $before_setup $after_setup $before_hold $after_hold]
}
