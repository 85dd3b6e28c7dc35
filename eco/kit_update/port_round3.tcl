# Kit update, third round on the signed partition: the port tree's late north leaves
# and the delay cells that stand as repeaters (ECO_PRE_TCL of eco.tcl)
#
# port-update-9's sign-off: port register skew 46.4, 54.5 and 61.2 ps at SS, TT and FF
# (at most 45.45), on the fabric input registers of nine north leaves
# (port_clock_clknet_leaf_23 to _35), which hang on port_clock_repeater8937 behind
# clkbuf_2_3_0; in sta on its parasitics at FF they arrive 60 to 64 ps after the mean,
# the six north leaves on clkbuf_1_1_0's own net 30 to 40 ps after it. The same late
# leaves set the fabric inputs' hold at FF (-9.4 ps). The wires to the north edge, not
# the buffers, take the time (clkbuf_1_1_0's output to the north leaves 75 ps at FF), so
# loading clkbuf_1_1_0's or clkbuf_2_3_0's net with the seven leaves made them later
# still (port skew 110.3 and 78.5 ps at FF, update3t and update3 of this round's first
# tries), and so did two more buffer inputs at its north end (port skew 75.9 ps at FF,
# the six leaves there 22 ps later than before: the net's 2.5 kOhm to the north edge).
# Here a buffer partway up clkbuf_1_1_0's net drives the north end: the six leaves and
# the repeater, and a second repeater beside it for the four west leaves (23, 24, 26,
# 27), so that clkbuf_1_1_0's net no longer carries the north leaves' load over its
# long wire.
#
# Setup at SS (-35.3 ps) and slew at SS (6 pins) run through delay cells (HB1xp67) that
# stand as repeaters on long wires (wire9073 with wire9072, 185 ps at SS; wire9279 at
# 461.6 ps of slew): each becomes the BUFx2 of its threshold voltage (repeaters.tcl).

set block [ord::get_db_block]

source [file join [file dirname [info script]] repeaters.tcl]

proc port_round3_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "port_round3: no instance $name"
  }
  return $inst
}

set trunk [[[port_round3_inst clkbuf_1_1_0_clk_link_regs] findITerm Y] getNet]
set repeater [port_round3_inst port_clock_repeater8937]
set repeater_net [[$repeater findITerm Y] getNet]
set master [$repeater getMaster]

# A buffer, the repeater's cell, partway up clkbuf_1_1_0's net at PORT_CLOCK_NORTH_Y um,
# takes the net's six north leaves and the repeater's input off it
set north [odb::dbInst_create $block $master port_clock_north]
set north_net [odb::dbNet_create $block port_clock_north_clk_link_regs]
$north_net setSigType CLOCK
set dbu [$block getDbUnitsPerMicron]
$north setLocation [expr {round(38.0 * $dbu)}] [expr {round($::env(PORT_CLOCK_NORTH_Y) * $dbu)}]
$north setPlacementStatus PLACED
[$north findITerm A] connect $trunk
[$north findITerm Y] connect $north_net
foreach name {port_clock_clknet_leaf_20_clk_link_regs port_clock_clknet_leaf_21_clk_link_regs
              port_clock_clknet_leaf_22_clk_link_regs port_clock_clknet_leaf_28_clk_link_regs
              port_clock_clknet_leaf_29_clk_link_regs port_clock_clknet_leaf_31_clk_link_regs
              port_clock_repeater8937} {
  set pin [[port_round3_inst $name] findITerm A]
  if {$name ne "port_clock_repeater8937" && [$pin getNet] ne $trunk} {
    error "port_round3: $name is not on [$trunk getName]"
  }
  $pin disconnect
  $pin connect $north_net
  puts "port_round3: $name/A to [$north_net getName]"
}

# A second repeater, the same cell, beside leaf 24, for the four west leaves
set west [odb::dbInst_create $block $master port_clock_repeater_west]
set net [odb::dbNet_create $block port_clock_west_clk_link_regs]
$net setSigType CLOCK
set leaf24 [port_round3_inst port_clock_clknet_leaf_24_clk_link_regs]
set location [$leaf24 getLocation]
$west setLocation [lindex $location 0] [expr {[lindex $location 1] - 2 * [[$leaf24 getMaster] getHeight]}]
$west setPlacementStatus PLACED
[$west findITerm A] connect $north_net
[$west findITerm Y] connect $net
foreach n {23 24 26 27} {
  set leaf [port_round3_inst port_clock_clknet_leaf_${n}_clk_link_regs]
  set pin [$leaf findITerm A]
  if {[$pin getNet] ne $repeater_net} {
    error "port_round3: [$leaf getName] is not driven by port_clock_repeater8937"
  }
  $pin disconnect
  $pin connect $net
  puts "port_round3: [$leaf getName]/A to [$net getName]"
}
