# Kit update, the partition's fourth round on the third (ECO_PRE_TCL of eco.tcl)
#
# The third round's sign-off (port-update-10): port register skew 45.8 ps at TT and
# 53.7 ps at FF (at most 45.45), on the east north leaves that port_clock_repeater8937
# drives (32, 34 and 35, with ack_seq_q[2] at FF 53.7 ps after the mean; in sta on its
# parasitics they leave 302 to 304 ps at FF, the six leaves on port_clock_north's net
# 278 to 283 ps); setup at SS -19.3 ps on two clock-gate enables (u_ring.u_wdata_gate and
# u_packer.u_output_gate from u_tracker.next_tx[0]); hold at FF -3.6 ps on 38 fabric
# input registers.
# - Leaves 32, 34 and 35 take their clock from port_clock_north's net, as the six north
#   leaves do; the repeater keeps leaves 30 and 33.
# - Five cells of the enables' worst paths to SLVT (port_update4_swaps.txt,
#   flow/lib/vt_whatif.tcl on the third round's sign-off parasitics: setup -3.2 ps at SS
#   on one endpoint, nothing added under zero at TT or FF); the round's setup repair
#   takes the rest.
# - A delay cell or small buffer ahead of each endpoint under 8 ps of hold in the flow's
#   figures (flow/lib/hold_cells.tcl); the margin covers the 5 ps by which sign-off read
#   hold below the flow's figures on earlier rounds.

set block [ord::get_db_block]
set north_net [$block findNet port_clock_north_clk_link_regs]
set repeater [$block findInst port_clock_repeater8937]
if {$north_net eq "NULL" || $repeater eq "NULL"} {
  error "port_round4: no port_clock_north_clk_link_regs net or port_clock_repeater8937 (is this the third round?)"
}
set repeater_net [[$repeater findITerm Y] getNet]
foreach n {32 34 35} {
  set leaf [$block findInst port_clock_clknet_leaf_${n}_clk_link_regs]
  if {$leaf eq "NULL"} {
    error "port_round4: no port_clock_clknet_leaf_${n}_clk_link_regs"
  }
  set pin [$leaf findITerm A]
  if {[$pin getNet] ne $repeater_net} {
    error "port_round4: [$leaf getName] is not driven by port_clock_repeater8937"
  }
  $pin disconnect
  $pin connect $north_net
  puts "port_round4: [$leaf getName]/A to [$north_net getName]"
}

set ::env(ECO_VT_SWAPS) [file join [file dirname [info script]] port_update4_swaps.txt]
source [file join [file dirname [info script]] .. .. flow lib vt_swaps.tcl]

set ::hold_cells_margin 8.0
source [file join [file dirname [info script]] .. .. flow lib hold_cells.tcl]
