# Kit update, sixth round: threshold-voltage swaps only (ECO_PRE_TCL of eco.tcl)
#
# update5's sign-off missed PHY output setup at SS by 6.6 ps (13 of 295 outputs, the
# registers on clkbuf_leaf_42, 41, 63 and 73) and hold at FF by 2.0 ps at phy_credit_q,
# and met the rest. In sta on update5's sign-off parasitics and constraints, which read
# the same -6.60 ps and -2.03 ps:
#   - the 21 leaf buffers of every PHY output register with less than 6 ps of setup at SS
#     go from L to SL: each brings its registers about 2.6 ps earlier at SS, and PHY
#     output setup reads +1.7 ps at SS (worst setup +1.06 ps), hold at FF +0.70 ps, at TT
#     +10.3 ps;
#   - hold_eco9808 on phy_credit_q's input path goes from SL to R: hold +2.7 ps at FF.
#     Its setup at SS (+2.0 ps) leaves no room to slow the path further: wire2008 to L
#     reads setup -1.4 ps.
# A swap across threshold voltages keeps the cell's shapes on the routing and cut layers,
# so under the routing footprint rule no wire changes and the sign-off extraction reads
# the same parasitics. phy_credit_q's clock slew at TT (67.8 ps) is left: it needs the
# branch net clknet_3_3 rerouted, which moved the leaves under it in the fourth round.

set swaps {
  BUFx24_ASAP7_75t_L BUFx24_ASAP7_75t_SL {
    clkbuf_leaf_41_clk_link_regs clkbuf_leaf_42_clk_link_regs clkbuf_leaf_43_clk_link_regs
    clkbuf_leaf_44_clk_link_regs clkbuf_leaf_49_clk_link_regs clkbuf_leaf_50_clk_link_regs
    clkbuf_leaf_53_clk_link_regs clkbuf_leaf_54_clk_link_regs clkbuf_leaf_55_clk_link_regs
    clkbuf_leaf_63_clk_link_regs clkbuf_leaf_64_clk_link_regs clkbuf_leaf_65_clk_link_regs
    clkbuf_leaf_66_clk_link_regs clkbuf_leaf_67_clk_link_regs clkbuf_leaf_68_clk_link_regs
    clkbuf_leaf_69_clk_link_regs clkbuf_leaf_71_clk_link_regs clkbuf_leaf_72_clk_link_regs
    clkbuf_leaf_73_clk_link_regs clkbuf_leaf_74_clk_link_regs clkbuf_leaf_75_clk_link_regs
  }
  BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R {
    hold_eco9808
  }
}
set swapped 0
foreach {from to names} $swaps {
  set master [lindex [get_lib_cells */$to] 0]
  if {$master eq ""} {
    error "port_vt: no library cell $to"
  }
  foreach name $names {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
      error "port_vt: no instance $name"
    }
    if {[get_property $cell ref_name] ne $from} {
      error "port_vt: $name is [get_property $cell ref_name], not $from"
    }
    replace_cell $cell $master
    incr swapped
  }
}
puts "port_vt: $swapped cells swapped"
