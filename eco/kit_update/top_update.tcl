# The top's kit update ahead of its repairs (ECO_PRE_TCL of eco.tcl): the xp33 swaps, then
# hold by threshold voltage on the paths that miss it at the new capacitance

source [file join [file dirname [info script]] swap_banned.tcl]
set ::hold_vt_margin $::env(TOP_HOLD_VT_MARGIN)
set ::hold_vt_setup $::env(TOP_HOLD_VT_SETUP)
source [file join [file dirname [info script]] hold_vt.tcl]
