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
# via as wide as its wire.)
#
# Clock slew at TT. Leaves of the ungated register tree run 106 to 168 um along the north
# channel (clock-pin slew up to 133.6 ps, limit 60). u_slice3/credits[2] stands 110 um
# west of its leaf buffer and 4 um from u_slice3's other credit registers: it moves to
# their leaf; u_cfg_link.phase[3] moves to the leaf that ends 2 um from it. The four leaf
# buffers go from BUFx12 to BUFx24.
#
# Then delay cells at the hold misses (hold_cells.tcl). The four signals that cross the
# partition row are kept from the repairs, which could only place a repeater off the row.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# South east registers: one BUFx4 ahead of their buffer, beside it
set input [get_pins clkbuf_east_south/A]
set box [[sta::sta_to_db_pin $input] getBBox]
set xy [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $input] -load_pins $input \
  -location $xy -buffer_name clkbuf_east_south_eco -net_name clkbuf_east_south_eco_net
puts "eco_top: one BUFx4 ahead of clkbuf_east_south"

# Registers to the leaf beside them
proc move_clock_pin {pin_name net_name} {
  set block [ord::get_db_block]
  set term [sta::sta_to_db_pin [get_pins $pin_name]]
  set net [$block findNet $net_name]
  if {$term eq "NULL" || $term eq "" || $net eq "NULL"} {
    error "eco_top: no pin $pin_name or net $net_name"
  }
  $term disconnect
  $term connect $net
  puts "eco_top: $pin_name to $net_name"
}
move_clock_pin {u_slice3/credits[2]$_SDFF_PN0_/CLK} clknet_3_1_1_clk_link_regs
move_clock_pin {u_cfg_link.phase[3]$_DFF_P_/CLK} clknet_3_0_1_clk_link_regs

set leaf_buffer [lindex [get_lib_cells */BUFx24_ASAP7_75t_L] 0]
foreach leaf {0 1 4 5} {
  set cell [get_cells clkbuf_3_${leaf}_1_clk_link_regs]
  if {$cell eq ""} {
    error "eco_top: no leaf buffer clkbuf_3_${leaf}_1_clk_link_regs"
  }
  replace_cell $cell $leaf_buffer
}
puts "eco_top: four leaf buffers to BUFx24"
eco_figures "after the clock edits"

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
