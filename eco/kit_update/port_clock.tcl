# Kit update, second round: the partition's port registers back near the mean arrival
# (ECO_PRE_TCL of eco.tcl)
#
# At 1.15 times the wire capacitance the port registers' leaves, which hang on long
# wires at the north edge (clkbuf_1_1_0, clkbuf_2_2_0 and the port repeater), came 54.3
# ps after the mean at FF and 46.7 ps at TT (limit 45.45); the latest at SS was 37.1 ps
# after it. Every branch that leads to the other registers and the SRAMs gets one more
# buffer, so the mean moves about 15 ps later at FF and 25 ps at SS while the port
# leaves stay.

set block [ord::get_db_block]
set delay_cell BUFx4_ASAP7_75t_L
set branches {
  clkbuf_1_0_0_clk_link_regs
  clkbuf_3_4__f_clk_link_regs
  clkbuf_3_5__f_clk_link_regs
  clkbuf_3_6__f_clk_link_regs
  clkbuf_3_7__f_clk_link_regs
  sram_clock_u_ring_u_bank0_lo_u_sram
  sram_clock_u_ring_u_bank0_hi_u_sram
  sram_clock_u_ring_u_bank1_lo_u_sram
  sram_clock_u_ring_u_bank1_hi_u_sram
}
set dbu [$block getDbUnitsPerMicron]
foreach name $branches {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "port_clock: no clock buffer $name"
  }
  set input [get_pins $name/A]
  set box [$inst getBBox]
  insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $input] -load_pins $input \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name ${name}_delay -net_name ${name}_delay_net
}
puts "port_clock: [llength $branches] delay buffers ahead of the other registers' branches"
