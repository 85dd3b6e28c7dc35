# Third round of partition edits, on the routed database of the second (eco_round2.tcl),
# the partition's ECO_PRE_TCL of eco.tcl in variant eco3
#
# After the second round, sign-off's slack check read hold at FF -5.5 ps on six
# endpoints: ack_seq_q[0] to [3], ack_nak_q and phy_credit_q, where the flow's own figures
# read -0.5 ps. Delay cells go ahead of every endpoint under 8 ps in the flow's figures
# (hold_cells.tcl).
#
# phy_credit_q has too little setup for a cell. The cells of its input path go to a
# slower threshold voltage instead, which keeps their footprint, pins and wires. Read in
# sta on port-eco-2 with the functional constraints: its hold at FF -1.3 ps and setup at
# SS 24.8 ps; the two input buffers LVT to RVT +2.3 / 10.4 ps, the AND gate SLVT to LVT
# -0.4 / 21.7 ps, SLVT to RVT +1.6 / 14.8 ps; all three to RVT took setup in the flow's
# figures to -8.7 ps. The buffers to RVT and the gate to LVT are used.

set ::hold_cells_margin 8.0
source [file join [file dirname [info script]] .. lib hold_cells.tcl]

set swaps {wire2008 BUFx6f_ASAP7_75t_R place6792 BUFx10_ASAP7_75t_R _30581_ AND2x4_ASAP7_75t_L}
foreach {name master} $swaps {
  set cell [get_cells $name]
  if {$cell eq ""} {
    error "eco_round3: no cell $name"
  }
  puts "eco_round3: $name [get_property $cell ref_name] to $master"
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
}
report_checks -path_delay min_max -to [get_pins {phy_credit_q$_SDFF_PN0_/D}] -format end
eco_figures "after the threshold-voltage swaps"
