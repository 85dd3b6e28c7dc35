# Second round of partition edits, on the routed database of the first (eco_clock.tcl),
# the partition's ECO_PRE_TCL of eco.tcl in variant eco2
#
# After the first round, extracted and read in sta with the functional constraints, the
# port registers fed from clknet_2_3_0_clk_link_regs were still 51.2 ps after the mean of
# all registers at FF (63.8 before; sign-off's own mean reads about 6 ps less), the
# ACK/NAK inputs missed hold by up to 13.0 ps at FF, and three u_ingress.head_framing
# registers missed setup by up to 7.0 ps at SS.
#
# clkbuf_1_1_0, the buffer above clkbuf_2_3_0, goes from LVT to SLVT (same footprint
# and pins): read the same way, in_credit 3.0 ps earlier at FF (48.2 ps), hold at FF
# -9.6 ps and setup at SS -14.1 ps. Then delay cells at the hold misses (hold_cells.tcl),
# and the setup repair that ECO_REPAIRS names.

set cell [get_cells clkbuf_1_1_0_clk_link_regs]
if {$cell eq ""} {
  error "eco_round2: no cell clkbuf_1_1_0_clk_link_regs"
}
replace_cell $cell [lindex [get_lib_cells */BUFx24_ASAP7_75t_SL] 0]
puts "eco_round2: clkbuf_1_1_0_clk_link_regs to SLVT"
eco_figures "after the clock edit"

# the delay cell rule of the round as it ran (before the small-buffer rule)
set ::hold_cells_buffer_first 0
source [file join [file dirname [info script]] .. lib hold_cells.tcl]
