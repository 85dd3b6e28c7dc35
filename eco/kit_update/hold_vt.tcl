# Hold by threshold voltage ahead of the hold repair, a step of the top's kit update
#
# At the new capacitance the top's clock reaches its registers later, and its inputs
# (the DLP inputs of the south-east corner most) miss hold at FF. The flow's hold repair
# put a delay cell on each such input beside its pin, in the die's corner, where the
# router then stalled (cluster-update-4 to -6). The buffers and delay cells already on
# those paths can be slowed in place instead: each steps one threshold voltage up (SLVT
# to LVT, LVT to RVT), which keeps its footprint, place and wires. A step stands only
# while the worst setup path through the cell keeps ::hold_vt_setup ps; the hold repair
# that follows covers what is left.
#
# ::hold_vt_margin (ps, default 0): endpoints under it count as misses
# ::hold_vt_setup (ps, default 10): setup slack that a step must leave through its cell
# Slacks are read in the session's time unit, ps (the kit's Liberty).

set hold_vt_margin [expr {[info exists ::hold_vt_margin] ? $::hold_vt_margin : 0.0}]
set hold_vt_setup [expr {[info exists ::hold_vt_setup] ? $::hold_vt_setup : 10.0}]

proc hold_vt_slower {master} {
  if {![regexp {^((BUF|HB)\w+)_ASAP7_75t_(SL|L)$} $master -> base kind vt]} {
    return ""
  }
  return ${base}_ASAP7_75t_[dict get {SL L L R} $vt]
}

proc hold_vt_worst {kind name {to 0}} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  if {$to} {
    set paths [find_timing_paths -path_delay $kind -to $pin]
  } else {
    set paths [find_timing_paths -path_delay $kind -through $pin]
  }
  if {![llength $paths]} {
    return 1e6
  }
  return [expr {[get_property [lindex $paths 0] slack]}]
}

set hold_vt_steps 0
set hold_vt_refused 0
for {set round 1} {$round <= 3} {incr round} {
  set misses {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_vt_margin \
                  -group_path_count 5000 -endpoint_path_count 1] {
    lappend misses [get_full_name [get_property $path endpoint]]
  }
  set stepped 0
  foreach end $misses {
    set end_pin [get_pins -quiet $end]
    if {$end_pin eq ""} {
      set end_pin [get_ports $end]
    }
    set path [lindex [find_timing_paths -path_delay min -to $end_pin] 0]
    if {$path eq "" || [get_property $path slack] >= $hold_vt_margin} continue
    # Names first: a swap leaves the path's objects stale
    set candidates {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} continue
      lappend candidates [list [get_full_name $cell] [get_full_name $pin]]
    }
    foreach candidate $candidates {
      lassign $candidate cell_name pin_name
      set cell [get_cells $cell_name]
      set master [get_property $cell ref_name]
      set slower [hold_vt_slower $master]
      if {$slower eq ""} continue
      replace_cell $cell [lindex [get_lib_cells */$slower] 0]
      if {[hold_vt_worst max $pin_name] < $hold_vt_setup} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        incr hold_vt_refused
        continue
      }
      incr stepped
      if {[hold_vt_worst min $end 1] >= $hold_vt_margin} break
    }
  }
  puts "hold_vt: round $round, [llength $misses] endpoints under $hold_vt_margin ps, $stepped cells one threshold voltage up"
  incr hold_vt_steps $stepped
  if {!$stepped} break
}
puts "hold_vt: $hold_vt_steps steps, $hold_vt_refused refused for setup"
