# Threshold-voltage swap lists from a sign-off run's own parasitics, one corner a session
#
#   openroad -no_splash -no_init -exit flow/lib/vt_whatif.tcl
#
# VT_SIGNOFF   the sign-off run's folder (build/signoff/NAME): its layout, the corner's
#              extracted parasitics and the Liberty list and constraints its timing run read
# VT_MODE      mode (func or shift), VT_CORNER the corner (SS, TT or FF)
# VT_ROOT      the checkout whose constraints are read (the project's root)
# VT_APPLY     optional: swap lists (files) applied first, in order
# VT_KIND      optional: max writes a setup list, max_delay a setup list of delay cells,
#              min a hold list, to VT_OUT
# VT_LIMIT     the slack in ps under which an endpoint's worst path is taken (3 for max,
#              1 for min if not given)
# VT_SKIP      optional: a glob of endpoints left out (the PHY credit inputs, say)
#
# A setup list takes every cell of each worst path to SLVT, but delay cells, cells in
# SLVT already and the capturing register. A setup list of delay cells takes each delay
# cell of each worst path one step down (RVT to LVT, LVT to SLVT), for paths whose hold
# at the other corner has room, which a session there judges. A hold list takes each buffer and delay cell
# of each worst path one step up (SLVT to LVT, LVT to RVT). A cell is listed once, for
# the first path that reaches it. Each line of a list reads: instance, its master,
# the new master. The session prints the worst setup and hold slack and the endpoints
# under zero before and after VT_APPLY, so that a list is judged at every corner and
# mode before a round takes it.

set dir $::env(VT_SIGNOFF)
set mode $::env(VT_MODE)
set corner $::env(VT_CORNER)
set timing $dir/timing/$mode/$corner

# Liberty list, constraint files and their variables as the sign-off run read them
namespace eval ::so {}
set file [open $timing/sta.tcl]
foreach line [split [read $file] \n] {
  if {[regexp {^set ::so::(libs|sdc|vars) } $line]} {
    eval $line
  }
}
close $file
foreach name {libs sdc vars} {
  if {![info exists ::so::$name]} {
    error "vt_whatif: $timing/sta.tcl names no $name"
  }
}

suppress_message STA 1212
foreach lib $::so::libs {
  # a run from another checkout names its own build folder: read VT_ROOT's copy
  if {![file exists $lib] && [regexp {/build/(.*)$} $lib -> rest]} {
    set lib $::env(VT_ROOT)/build/$rest
  }
  read_liberty $lib
}
read_db $dir/layout/final.odb
set spef $dir/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
dict for {name value} $::so::vars {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $::env(VT_ROOT)
foreach sdc $::so::sdc {
  # the sign-off run's own checkout may be another worktree: read the file of VT_ROOT
  set relative [regsub {^.*?/(flow|signoff|constraints)/} $sdc {\1/}]
  source $::env(VT_ROOT)/$relative
}
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set ::vt_generator flow/lib/vt_whatif.tcl
set ::vt_source $dir
set ::vt_keep ""
source [file join [file dirname [info script]] vt_whatif_core.tcl]
