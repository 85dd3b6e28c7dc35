# Top edits ahead of the ECO's repairs, the top's ECO_PRE_TCL of eco.tcl
#
# Figures below are from cluster-route-7's sign-off parasitics, read in sta; the mean is
# that of the top's own registers.
#
# South east registers. Their clock crosses the partition row on 247 um of M7, a wire
# delay that does not scale with the corner, and once extracted they came 28.3 ps before
# the mean at SS (sign-off's port skew -49.0 ps, limit 45.45), 8.7 ps after it at TT and
# 29.8 ps after it at FF. One BUFx4 ahead of clkbuf_east_south adds about 24 ps at SS and
# 14 ps at FF, and the DLP inputs into those registers gain as much setup at SS. (At twice
# the width the crossing would lose 43 ps at every corner, but the kit's rules want each
# via as wide as its wire.) On the tree without the tree builder's chains (cluster-route-8)
# the buffer made them late at FF instead: cluster-eco-5 failed port register skew at FF
# on them by 0.4 ps, and cluster-eco-6, without it, passed at 35.4 ps.
#
# Then smaller delay cells on paths near a setup miss (hold_trim.tcl), and delay cells at
# the hold misses (hold_cells.tcl). The four signals that cross the partition row are
# kept from the repairs, which could only place a repeater off the row.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# South east registers: one BUFx4 ahead of their buffer, beside it (ECO_EAST_BUFFER 1)
if {![info exists ::env(ECO_EAST_BUFFER)] || $::env(ECO_EAST_BUFFER) ne "0"} {
  set input [get_pins clkbuf_east_south/A]
  set box [[sta::sta_to_db_pin $input] getBBox]
  set xy [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $input] -load_pins $input \
    -location $xy -buffer_name clkbuf_east_south_eco -net_name clkbuf_east_south_eco_net
  puts "eco_top: one BUFx4 ahead of clkbuf_east_south"
} else {
  puts "eco_top: no buffer ahead of clkbuf_east_south"
}

eco_figures "after the clock edit"

source [file join [file dirname [info script]] .. lib hold_trim.tcl]
eco_figures "after the delay cells were made smaller"

source [file join [file dirname [info script]] .. lib hold_cells.tcl]

# Nets with pins on both sides of the partition row, kept from the repairs
set partition [$block findInst u_port0]
set row_bottom [[$partition getBBox] yMin]
set row_top [[$partition getBBox] yMax]
set crossings {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL}} continue
  set box [$net getTermBBox]
  if {[$box yMin] < $row_bottom && [$box yMax] > $row_top} {
    lappend crossings [$net getName]
    set_dont_touch [get_nets [$net getName]]
  }
}
puts "eco_top: [llength $crossings] signals cross the partition row, kept from the repairs: [join $crossings { }]"
