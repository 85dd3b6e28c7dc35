# Second round of partition edits, on the routed database of the first (eco_edits.tcl),
# the partition's ECO_PRE_TCL of eco.tcl in variant eco2
#
# Sign-off of the first round read setup at SS -12.2 ps on u_ingress.head_framing[7] and
# hold at FF -8.2 ps on phy_credit_q and -7.7 to -5.3 ps on the ACK/NAK input registers:
#   - head_framing[7] got three hold cells in the first round and has 40.9 ps of hold
#     left at FF, so its middle delay cell (hold_eco8955, 33.7 ps at SS, 13.5 ps at FF)
#     goes;
#   - phy_credit_q keeps 19.1 ps of setup at SS, too little for a delay cell. Its leaf
#     buffer (clkbuf_leaf_40, whose registers lie 9 ps before the mean at FF) goes to
#     SLVT, and the two buffers of its input path from LVT to RVT; each swap keeps the
#     cell's footprint, pins and wires;
#   - the ACK/NAK inputs have setup to spare and get delay cells under an 8 ps margin,
#     as on the partition's earlier layout.
# No repair runs after these edits, since setup repair would take the input path's
# buffers back to LVT.

set block [ord::get_db_block]

proc edit_cell {name} {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    error "eco_hold_edits: no cell $name"
  }
  return $cell
}

# Spare delay cell on head_framing[7]
set spare [edit_cell hold_eco8955]
if {![string match HB1xp67* [get_property $spare ref_name]]} {
  error "eco_hold_edits: hold_eco8955 is [get_property $spare ref_name], not a delay cell"
}
remove_buffers $spare
puts "eco_hold_edits: hold_eco8955 removed"

# phy_credit_q window
replace_cell [edit_cell clkbuf_leaf_40_clk_link_regs] [lindex [get_lib_cells */BUFx24_ASAP7_75t_SL] 0]
foreach {name master} {wire1901 BUFx6f_ASAP7_75t_R place6130 BUFx10_ASAP7_75t_R} {
  set cell [edit_cell $name]
  puts "eco_hold_edits: $name [get_property $cell ref_name] to $master"
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
}
report_checks -path_delay min_max -to [get_pins {phy_credit_q$_SDFF_PN0_/D}] -format end
report_checks -path_delay max -to [get_pins {u_ingress.head_framing[7]$_DFFE_PP_/D}] -format end
eco_figures "after the hold edits"

set ::hold_cells_margin 8.0
source [file join [file dirname [info script]] .. lib hold_cells.tcl]
