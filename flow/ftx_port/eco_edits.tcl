# Partition edits ahead of the ECO's repairs, the partition's ECO_PRE_TCL of eco.tcl
#
# Read in sta on the routed run (base) with the functional constraints, one corner a
# session, against the mean clock arrival at the registers next to the ports:
#   - the port registers on the port tree's leaves fed from clknet_2_3_0_clk_link_regs
#     (the ACK/NAK inputs, in_credit and the fabric input registers of DW 12 to 31) come
#     31 to 38 ps after that mean at FF and TT, where the other port registers lie
#     within -24 to +4 ps; sign-off read port register skew of 54.0 ps at FF and 47.7 ps
#     at TT (at most 45.45 ps). That net runs from clkbuf_2_3_0 about 50 um north to the
#     leaf buffers. A repeater at the leaf buffers' centre and the leaf buffers in SLVT
#     take the late group about 12 ps earlier at FF, as on the partition's earlier
#     layout. The buffers above them stay: in SLVT as well, they moved half the tree
#     earlier and setup at SS fell to -27.6 ps on 67 endpoints (first attempt);
#   - u_ring.read_q[1] and u_tracker.slot_filling[13] hang on clkbuf_leaf_26 90 um to
#     the north beside a dummy load, 90 ps after the mean, with 67.4 ps of clock slew at
#     TT (at most 60 ps). clkbuf_leaf_7, 10 um from them, clocks them instead, about 50
#     ps earlier: their setup slack into them is 182 ps or more at SS and their hold
#     slack out of them 42 ps or more at FF, which the hold repair then covers;
#   - the static drop peaks at 3.52 mV (0.503%, at most 0.5%) under clkbuf_3_5__f and
#     the dummy load clkload3 stacked on it, both BUFx24. The dummy becomes a BUFx12f,
#     whose input takes the same capacitance (2.34 fF against 2.45 fF) for a smaller
#     output stage, so the tree's balance stays.
# Then delay cells at the hold misses (hold_cells.tcl), and the repairs that ECO_REPAIRS
# names: slew on the long scan link from hold8470, and setup on the fabric inputs into
# the earlier registers at SS.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fast_buffer [lindex [get_lib_cells */BUFx24_ASAP7_75t_SL] 0]

proc edit_cell {name} {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    error "eco_edits: no cell $name"
  }
  return $cell
}

# Late port leaves behind a repeater
set late_feed clknet_2_3_0_clk_link_regs
set late_leaves {}
foreach term [[$block findNet $late_feed] getITerms] {
  set name [[$term getInst] getName]
  if {[$term isInputSignal] && [string match port_clock_clknet_leaf_* $name]} {
    lappend late_leaves $name
  }
}
if {[llength $late_leaves] < 2} {
  error "eco_edits: [llength $late_leaves] port tree leaves on $late_feed"
}

foreach name $late_leaves {
  replace_cell [edit_cell $name] $fast_buffer
}
puts "eco_edits: [llength $late_leaves] leaf buffers to SLVT"

set loads {}
set x 0
set y 0
foreach name $late_leaves {
  set inst [$block findInst $name]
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
  error "eco_edits: the leaf buffers are not on the repeater's net"
}
$repeater_net setSigType CLOCK
puts [format "eco_edits: repeater on %s at (%.1f, %.1f) um driving %d leaves" $late_feed {*}$xy [llength $late_leaves]]

# Far registers to a near leaf
set near_net [[[$block findInst clkbuf_leaf_7_clk_link_regs] findITerm Y] getNet]
foreach name {{u_ring.read_q\[1\]$_SDFF_PN0_} {u_tracker.slot_filling\[13\]$_SDFF_PN0_}} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_edits: no register $name"
  }
  set clock_term [$inst findITerm CLK]
  if {[[$clock_term getNet] getName] ne "clknet_leaf_26_clk_link_regs"} {
    error "eco_edits: $name is not on clknet_leaf_26_clk_link_regs"
  }
  $clock_term disconnect
  $clock_term connect $near_net
}
puts "eco_edits: two registers from clkbuf_leaf_26 to [$near_net getName]"

# Smaller dummy load
replace_cell [edit_cell clkload3] [lindex [get_lib_cells */BUFx12f_ASAP7_75t_R] 0]
eco_figures "after the clock edits"

set ::hold_cells_margin 4.0
source [file join [file dirname [info script]] .. lib hold_cells.tcl]
