# Threshold-voltage swap lists from flat timing of the cluster, one mode and corner a
# session, run by sta from the project's root:
#
#   sta -no_splash -exit flow/lib/flat_vt_whatif.tcl
#
# The netlists and parasitics as checks/flat_timing.tcl reads them (FLAT_TOP_NETLIST,
# FLAT_PORT_NETLIST, FLAT_TOP_SPEF, FLAT_PORT_SPEF), with the same constraints; VT_MODE
# and VT_CORNER (func or shift; slow or fast), and VT_APPLY, VT_KIND, VT_LIMIT, VT_SKIP and
# VT_OUT as in flow/lib/vt_whatif.tcl. Cells inside the partition copies are never listed:
# the partition is signed off on its own.

source checks/flat_timing_load.tcl

set mode $::env(VT_MODE)
set corner $::env(VT_CORNER)
if {![flat_load $mode $corner] || $flat_failures} {
  error "flat_vt_whatif: the flat netlist did not load"
}
if {![flat_constraints $mode propagated ""] || $flat_failures} {
  error "flat_vt_whatif: the constraints did not load"
}

set ::vt_generator flow/lib/flat_vt_whatif.tcl
set ::vt_source "flat timing of [setting FLAT_TOP_NETLIST {}]"
set ::vt_keep "u_port*/*"
source [file join [file dirname [info script]] vt_whatif_core.tcl]
