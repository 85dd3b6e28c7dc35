# Top edits of the second ECO round (variant eco3), on the routed database of the first
# (eco2), the top's ECO_PRE_TCL of eco.tcl: threshold-voltage swaps only
#
# Sign-off of the first round with the level's own constraints (cluster-eco-9) read setup
# at SS -40.5 ps (12 endpoints) and hold at FF -4.4 ps (24 endpoints). In sta on its
# sign-off parasitics and constraints, one corner a session, which read the same figures:
#   - setup, every endpoint within 3 ps of a miss but the PHY credit inputs: the cells of
#     its worst path, logic and repeaters, go to SLVT (delay cells and the capturing
#     register stay). These are the ACK/NAK trunks from the east registers into
#     u_port0/ack_seq[7] (-40.5 ps) and u_port1/ack_seq[9] (-11.0 ps): their register,
#     three repeaters and an inverter; and the configuration link's read_hold[26], [6]
#     and [31] (-13.2 to -10.0 ps): the AOI/OAI gates and repeaters after the port
#     select. Worst setup then reads -14.5 ps at SS, on the PHY credit inputs alone;
#   - hold, every endpoint under 1 ps at FF but the PHY credit inputs (the DLP inputs
#     into the east registers, the fabric inputs into slice 7's pin registers, the
#     slices' pin_valid): the delay cells and repeaters of its worst path go one step up
#     in threshold voltage (LVT to RVT, SLVT to LVT). u_east3.dlp[8], whose hold path
#     runs through logic, gets its inverter _4222_ from SLVT to LVT (hold +1.6 ps at FF,
#     setup +7.2 ps at SS). Worst hold then reads -3.6 ps at FF, on the PHY credit
#     inputs alone, with no setup miss elsewhere at any corner in either mode.
# The PHY credit inputs are the partition's window (eco_window_edits.tcl of the
# partition's third round), read by this round through the signed partition's views.
# With those views the swaps above leave setup at SS -0.6 ps on u_port0/phy_credit alone
# (port 0's clock pin is the earliest of the eight), hold at FF +0.8 ps. One of the four
# delay buffers ahead of u_port0's clock pin, u_port0_delay11816, from LVT to RVT brings
# that pin later: u_port0/phy_credit +6.1 ps setup at SS and +2.8 ps hold at FF; worst
# setup then +0.9 ps at SS (u_port5/phy_credit), worst hold +0.8 ps at FF, no other
# endpoint under zero at SS, TT or FF.
# Each swap keeps the cell's footprint, pins and wires.

proc vt_swap {name from to} {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    error "eco_top_vt: no cell $name"
  }
  set master [get_property $cell ref_name]
  if {$master ne $from} {
    error "eco_top_vt: $name is $master, not $from"
  }
  set lib_cell [lindex [get_lib_cells -quiet */$to] 0]
  if {$lib_cell eq ""} {
    error "eco_top_vt: no library cell $to"
  }
  replace_cell $cell $lib_cell
}

# Setup: to SLVT
set setup_swaps {
  {u_east0.ack_seq[7]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
  {place10989} BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
  {place10988} BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
  {place10203} BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
  {_2839_} AOI211x1_ASAP7_75t_R AOI211x1_ASAP7_75t_SL
  {place10033} BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_SL
  {place10032} BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_SL
  {_2849_} OAI31xp67_ASAP7_75t_R OAI31xp67_ASAP7_75t_SL
  {place9933} BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_SL
  {place9932} BUFx24_ASAP7_75t_L BUFx24_ASAP7_75t_SL
  {place9931} BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_SL
  {_3115_} OAI31xp67_ASAP7_75t_R OAI31xp67_ASAP7_75t_SL
  {u_east1.ack_seq[9]$_DFF_P_} SDFHx3_ASAP7_75t_R SDFHx3_ASAP7_75t_SL
  {place10881} BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
  {place10880} BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
  {_2210_} INVx3_ASAP7_75t_R INVx3_ASAP7_75t_SL
  {place10275} BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
  {place9890} BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_SL
  {place9889} BUFx24_ASAP7_75t_L BUFx24_ASAP7_75t_SL
  {place9888} BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_SL
  {_4120_} OAI31xp67_ASAP7_75t_R OAI31xp67_ASAP7_75t_SL
}

# Hold: one step up
set hold_swaps {
  {input2684} HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  {input2527} HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  {input2598} HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  {input2529} HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  {input2814} HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  {hold13279} BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L
  {input2755} HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  {hold13486} BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L
  {input2772} HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  {input2714} HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  {input2376} HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  {input548} HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  {input2721} HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  {input2187} HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  {input2231} HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  {input2365} HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  {input2253} HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  {input2600} HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  {input2275} HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  {input1367} HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  {input2374} HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  {input2297} HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  {input2299} HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  {input2420} HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  {input2342} HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  {input2409} HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  {input2242} HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  {input2269} HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  {hold13965} BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L
  {input2803} HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  {input2233} HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  {input2220} HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  {input2282} HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  {input2186} HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  {input2237} HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  {input2291} HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  {input2308} HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  {input2289} HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  {input2213} HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  {input2414} HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  {input2236} HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R
  {_4222_} INVxp33_ASAP7_75t_SL INVxp33_ASAP7_75t_L
}

# Port 0's clock pin, later
set clock_swaps {
  {u_port0_delay11816} BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R
}

foreach {name from to} $clock_swaps {
  vt_swap $name $from $to
}
foreach {name from to} $setup_swaps {
  vt_swap $name $from $to
}
foreach {name from to} $hold_swaps {
  vt_swap $name $from $to
}
puts "eco_top_vt: [expr {[llength $setup_swaps] / 3}] cells to SLVT for setup, [expr {[llength $hold_swaps] / 3}] one step up for hold"
