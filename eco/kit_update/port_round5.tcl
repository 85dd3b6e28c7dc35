# Kit update, the partition's fifth round on the fourth (ECO_PRE_TCL of eco.tcl)
#
# The fourth round's sign-off (port-update-11): port register skew 46.2 ps at TT and
# 54.5 ps at FF on the four registers of north leaves 30 and 33, which
# port_clock_repeater8937 drives behind the north clock buffer (in sta on its parasitics
# at FF the repeater's input comes 27 ps after the north buffer's output, and the two
# leaves leave at 307 ps against a mean of 250 ps); hold at FF -3.1 ps on three ACK/NAK
# sequence inputs and phy_credit_q (-0.4 ps).
# PORT_ROUND5 near: the repeater moves beside leaves 30 and 33, shortening its input and
# output wires. PORT_ROUND5 split: the repeater moves beside the north buffer, takes its
# input from clkbuf_1_1_0's net as that buffer does, and drives the east leaves (28, 29,
# 31, 32, 34, 35 with 30 and 33), so that each of the two drives half the north edge.
# Then a delay cell or small buffer ahead of each endpoint under 8 ps of hold in the
# flow's figures (flow/lib/hold_cells.tcl).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set north [$block findInst port_clock_north]
set repeater [$block findInst port_clock_repeater8937]
if {$north eq "NULL" || $repeater eq "NULL"} {
  error "port_round5: no port_clock_north or port_clock_repeater8937 (is this the fourth round?)"
}
set north_net [[$north findITerm Y] getNet]
set trunk [[$north findITerm A] getNet]
set repeater_net [[$repeater findITerm Y] getNet]
switch $::env(PORT_ROUND5) {
  near {
    $repeater setLocation [expr {round(60.0 * $dbu)}] [expr {round(226.8 * $dbu)}]
    puts "port_round5: port_clock_repeater8937 to (60.0, 226.8)"
  }
  split {
    set location [$north getLocation]
    $repeater setLocation [lindex $location 0] [expr {[lindex $location 1] + round(1.08 * $dbu)}]
    set pin [$repeater findITerm A]
    $pin disconnect
    $pin connect $trunk
    puts "port_round5: port_clock_repeater8937 beside port_clock_north, its input on [$trunk getName]"
    foreach n {28 29 31 32 34 35} {
      set leaf [$block findInst port_clock_clknet_leaf_${n}_clk_link_regs]
      set pin [$leaf findITerm A]
      if {[$pin getNet] ne $north_net} {
        error "port_round5: [$leaf getName] is not on [$north_net getName]"
      }
      $pin disconnect
      $pin connect $repeater_net
      puts "port_round5: [$leaf getName]/A to [$repeater_net getName]"
    }
  }
  default {
    error "port_round5: PORT_ROUND5 is near or split, not '$::env(PORT_ROUND5)'"
  }
}

set ::hold_cells_margin 8.0
source [file join [file dirname [info script]] .. .. flow lib hold_cells.tcl]
