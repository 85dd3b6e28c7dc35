# Partition edits ahead of the ECO's repairs, the partition's ECO_PRE_TCL of eco.tcl
#
# In port-route-4 the port registers on the eight leaf buffers fed from
# clknet_2_3_0_clk_link_regs came 52 to 58 ps after the mean clock arrival at TT and FF
# (port skew, at most 45.45 ps; 44 ps at SS), and the ACK/NAK input registers among them
# missed hold by up to 27.2 ps at FF. That net runs from clkbuf_2_3_0 about 60 um north
# to the eight leaf buffers (22 fF of pins at its far end): at FF 33 ps of wire delay and
# 112 ps of slew at the leaf buffers, which do not shrink with the corner as the gated
# subtrees' cell delays do. Twice the width would halve that wire delay, but the kit's
# rules want each via as wide as its wire (V4.M5.AUX.2 and the like), and a first ECO with
# such a rule ended its first routing pass with 286 rect-only markers on M4 and M5.
#
# Read in sta on port-route-4 (placement estimate of every wire, so as differences):
#   - an SLVT BUFx24 at the eight leaf buffers' centre drives them, so that the long wire
#     carries one pin, and the leaf buffers and clkbuf_2_3_0 go from LVT to SLVT with the
#     same footprint and pins: in_credit comes 15.8 ps earlier at FF and 18.3 ps at SS
#     (sign-off's figures would be about 41.7 and 25.7 ps after the mean);
#   - the repeater alone gave 8.0 ps at FF and -2.7 ps at SS, with the leaf buffers in
#     SLVT 12.2 and 8.8 ps, and a repeater fed from clknet_1_1_0 instead came later.
# Once routed and extracted (port-eco-1) in_credit came 12.6 ps earlier at FF, 14.3 at TT
# and 15.0 at SS; a second round (eco_round2.tcl) takes clkbuf_1_1_0 to SLVT as well.
# Then delay cells at the hold misses (hold_cells.tcl), and the setup repair that
# ECO_REPAIRS names for the fabric inputs into the earlier registers at SS.

set late_feed clknet_2_3_0_clk_link_regs
set late_leaves {}
foreach leaf {28 29 30 31 33 34 35 36} {
  lappend late_leaves port_clock_clknet_leaf_${leaf}_clk_link_regs
}
set fast_buffer [lindex [get_lib_cells */BUFx24_ASAP7_75t_SL] 0]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach name [concat clkbuf_2_3_0_clk_link_regs $late_leaves] {
  set cell [get_cells $name]
  if {$cell eq ""} {
    error "eco_clock: no cell $name"
  }
  replace_cell $cell $fast_buffer
}
puts "eco_clock: [expr {1 + [llength $late_leaves]}] clock buffers to SLVT"

# The repeater at the leaf buffers' centre
set loads {}
set x 0
set y 0
foreach name $late_leaves {
  set inst [$block findInst $name]
  if {[[[$inst findITerm A] getNet] getName] ne $late_feed} {
    error "eco_clock: $name is not fed from $late_feed"
  }
  lappend loads [get_pins $name/A]
  set box [$inst getBBox]
  incr x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set xy [list [expr {$x / [llength $late_leaves] / double($dbu)}] [expr {$y / [llength $late_leaves] / double($dbu)}]]
insert_buffer -buffer_cell $fast_buffer -net [get_nets $late_feed] -load_pins $loads -location $xy \
  -buffer_name port_clock_repeater -net_name port_clock_repeater_net
set repeater_net [$block findNet [get_full_name [get_nets -of_objects [lindex $loads 0]]]]
if {$repeater_net eq "NULL" || [$repeater_net getName] eq $late_feed} {
  error "eco_clock: the leaf buffers are not on the repeater's net"
}
$repeater_net setSigType CLOCK
puts [format "eco_clock: repeater on %s at (%.1f, %.1f) um driving %s" $late_feed {*}$xy [$repeater_net getName]]
eco_figures "after the clock edits"

# the delay cell rule of the round as it ran (before the small-buffer rule)
set ::hold_cells_buffer_first 0
source [file join [file dirname [info script]] .. lib hold_cells.tcl]
