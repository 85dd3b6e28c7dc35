# Kit update, the top's third round on the second (ECO_PRE_TCL of eco.tcl)
#
# cluster-update-12's sign-off (variant update2) left, besides the PHY credit inputs:
# - setup at SS -1.4 ps at u_cfg_link.read_hold[13]: three cells to SLVT
#   (top_update3_swaps.txt, flow/lib/vt_whatif.tcl on its sign-off parasitics: +2.0 ps
#   at SS, nothing under zero added at TT or FF);
# - slew at SS on 12 pins of slice 0's spill_valid net (u_slice0/_0273_, 40 loads of the
#   register's QN, 326.4 ps at most against 320): a buffer takes those 12 loads; their
#   paths have 200 ps of setup at SS, and the buffer adds hold;
# - hold at FF on 126 input and head registers of slices 0, 2 and 4 (-9.9 ps at most):
#   a delay cell or small buffer ahead of each endpoint under 4 ps in the flow's figures
#   (flow/lib/hold_cells.tcl), the PHY credit inputs left out: their window between
#   setup at SS and hold at FF is narrower than a delay cell's spread between the
#   corners. With an 8 ps margin the cells came to 847 (for 134 endpoints under zero in
#   sign-off) and the router stopped twice on DRT-1231 at register pins beside them.

set ::env(ECO_VT_SWAPS) [file join [file dirname [info script]] top_update3_swaps.txt]
source [file join [file dirname [info script]] .. .. flow lib vt_swaps.tcl]

set slew_pins {
  u_slice0/_2968_/A u_slice0/_2978_/A u_slice0/_2975_/A u_slice0/_2962_/A u_slice0/_2952_/A
  u_slice0/_2988_/A1 u_slice0/place10328/A u_slice0/_2991_/A1 u_slice0/place10329/A
  u_slice0/_2963_/A1 u_slice0/_2976_/A1 u_slice0/_2956_/A1
}
set slew_net [get_nets u_slice0/_0273_]
set loads {}
set x 0.0
set y 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach name $slew_pins {
  set pin [get_pins $name]
  if {$pin eq "" || [get_full_name [get_nets -of_objects $pin]] ne [get_full_name $slew_net]} {
    error "top_round3: $name is not on u_slice0/_0273_"
  }
  lappend loads $pin
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [expr {$x + [$box xMin] / double($dbu)}]
  set y [expr {$y + [$box yMin] / double($dbu)}]
}
set n [llength $loads]
insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_R] 0] -net $slew_net -load_pins $loads \
  -location [list [expr {$x / $n}] [expr {$y / $n}]] -buffer_name slew_eco -net_name slew_eco_net
puts "top_round3: a BUFx4 takes $n loads of u_slice0/_0273_"

set ::hold_cells_margin 4.0
set ::hold_cells_skip {u_port*/phy_credit}
source [file join [file dirname [info script]] .. .. flow lib hold_cells.tcl]
