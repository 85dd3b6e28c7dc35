# Third round of partition edits, on the routed database of the second
# (eco_hold_edits.tcl), the partition's ECO_PRE_TCL of eco.tcl in variant eco3
#
# Sign-off of the second round (port-eco-5) missed hold at FF by 1.1 ps on phy_credit_q,
# whose setup at SS was +1.2 ps, and port register skew at FF by 0.65 ps (the fabric
# input registers under clkbuf_2_3_0, u_ingress.input_data[86] 46.1 ps after the mean).
# The top reads the same phy_credit path from each PHY credit input: on the top's own
# ECO with its level's constraints (cluster-eco-9), setup at SS missed by up to 14.5 ps
# (port 0) and hold at FF by up to 3.6 ps (port 7), so the partition's window has to
# grow by about 18 ps, most of it towards setup.
#
# Figures from sta on port-eco-5's sign-off parasitics and constraints, one corner a
# session, which read sign-off's +1.18 ps and -1.09 ps:
#   - phy_credit_q's input path: every combination of threshold voltage on its four
#     cells and its register, and of delay cell in place of hold_eco8940, was timed. The
#     input buffers and the AND gate in SLVT, the delay cell HB3xp67 in SLVT and the
#     register in LVT give setup +17.6 ps at SS and hold +4.4 ps at FF (+44.1 ps at SS):
#     SLVT cells slow down less from FF to SS than RVT ones, so the same hold delay costs
#     less setup. Its leaf buffer stays.
#   - the branch buffer clkbuf_2_3_0 from LVT to SLVT brings the registers under it about
#     3 ps earlier at FF; the worst port register reads 2.4 ps nearer the mean there
#     (and at TT), and 6.5 ps at SS. The fabric input u_ingress.head_framing[1], on that
#     branch, then reads setup -6.8 ps at SS; its four cells in SLVT give +32.0 ps,
#     with hold +31.9 ps at FF.
# Each swap across threshold voltages keeps the cell's footprint, pins and wires; the
# delay cell is one site wider, so it is legalized and its two nets are routed again.
# No repair runs after these edits.

proc edit_cell {name} {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    error "eco_window_edits: no cell $name"
  }
  return $cell
}

proc edit_swap {name from to} {
  set cell [edit_cell $name]
  set master [get_property $cell ref_name]
  if {$master ne $from} {
    error "eco_window_edits: $name is $master, not $from"
  }
  set lib_cell [lindex [get_lib_cells -quiet */$to] 0]
  if {$lib_cell eq ""} {
    error "eco_window_edits: no library cell $to"
  }
  replace_cell $cell $lib_cell
  puts "eco_window_edits: $name $from to $to"
}

# phy_credit_q window
edit_swap wire1901 BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_SL
edit_swap place6130 BUFx10_ASAP7_75t_R BUFx10_ASAP7_75t_SL
edit_swap _30352_ AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_SL
edit_swap hold_eco8940 BUFx2_ASAP7_75t_R HB3xp67_ASAP7_75t_SL
edit_swap {phy_credit_q$_SDFF_PN0_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_L

# Port register skew, and the fabric input on the faster branch
edit_swap clkbuf_2_3_0_clk_link_regs BUFx24_ASAP7_75t_L BUFx24_ASAP7_75t_SL
edit_swap _35533_ OR4x1_ASAP7_75t_L OR4x1_ASAP7_75t_SL
edit_swap place4182 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
edit_swap place4023 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
edit_swap _26704_ OAI221xp5_ASAP7_75t_R OAI221xp5_ASAP7_75t_SL

report_checks -path_delay min_max -to [get_pins {phy_credit_q$_SDFF_PN0_/D}] -format end
report_checks -path_delay max -to [get_pins {u_ingress.head_framing[1]$_DFFE_PP_/D}] -format end
eco_figures "after the window edits"
