# Top edits ahead of the ECO's repairs, the top's ECO_PRE_TCL of eco.tcl
#
# Smaller delay cells on paths near a setup miss while 10 ps of hold is left
# (hold_trim.tcl), then delay cells at the hold misses (hold_cells.tcl), with a 4 ps
# margin: cluster-eco-5's sign-off read hold in slice 2 up to 3.1 ps under zero where the
# flow read it met. The four signals that cross
# the partition row are kept from the repairs, which could only place a repeater off the
# row.
#
# The south east registers take no extra clock delay. With one BUFx4 ahead of
# clkbuf_east_south, as cluster-eco-4 had, cluster-eco-5 failed port register skew at FF
# on those registers (45.8 ps against 45.45) and lost 25 ps of setup on the DLP trunk
# from them into the partitions.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::hold_trim_hold 10.0
source [file join [file dirname [info script]] .. lib hold_trim.tcl]
eco_figures "after the delay cells were made smaller"

set ::hold_cells_margin 4.0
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
