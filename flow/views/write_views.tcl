# Hand-off views of the port partition: VIEW is lef, slow, fast or typical

source $::env(SCRIPTS_DIR)/util.tcl

set view $::env(VIEW)
set views $::env(VIEWS_DIR)
file mkdir $views

# Routed database once there is one, placed until then; VIEW_STAGE names another stage,
# such as 4_cts for interim views with the built clock tree, so the top can start before
# the partition is routed.
set stage ""
if {[info exists ::env(VIEW_STAGE)] && $::env(VIEW_STAGE) ne ""} {
  set stage $::env(VIEW_STAGE)
  if {![file exists $::env(RESULTS_DIR)/$stage.odb]} {
    error "write_views: no $stage.odb in $::env(RESULTS_DIR)"
  }
} else {
  foreach candidate {6_final 3_place} {
    if {[file exists $::env(RESULTS_DIR)/$candidate.odb]} {
      set stage $candidate
      break
    }
  }
}
if {$stage eq ""} {
  error "write_views: no 6_final.odb or 3_place.odb in $::env(RESULTS_DIR)"
}
puts "write_views: $view from $stage.odb"

if {$view eq "lef"} {
  read_db $::env(RESULTS_DIR)/$stage.odb
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
  exit
}

# One corner alone
# With several corners loaded, write_timing_model gives every view the slow corner's
# clock-to-output, which hides hold misses at the top.
if {$::env(CORNERS) ne $view} {
  error "write_views: CORNERS is '$::env(CORNERS)', expected the one corner $view"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb

# Functional constraints without driving cells
# write_timing_model counts an input's driving cell into every arc (25 ps on ASAP7), which
# the top would then count again, so set_driving_cell is ignored while the SDC is read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell
set view_sdc $::env(LOG_DIR)/$::env(DESIGN_NAME)_$view.sdc
write_sdc $view_sdc
if {![catch {exec grep -q set_driving_cell $view_sdc}]} {
  error "write_views: the view's constraints still hold a driving cell"
}

source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set_propagated_clock [all_clocks]
} elseif {$stage eq "3_place"} {
  estimate_parasitics -placement
} else {
  # A built tree: clock wires estimated on M5, where the tree routes, as the partition's
  # own clock stage does; the platform's average of all layers would make the insertion
  # delay too long.
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# The top adds its own clock source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$view $views/$::env(DESIGN_NAME)_$view.lib
