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
set view_lib $views/$::env(DESIGN_NAME)_$view.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$view $view_lib

# Slew limit of the pins (VIEW_SLEW_LIMIT=1)
# write_timing_model gives the pins no slew limit, so the top neither repairs nor checks
# the slew it brings to a partition pin: on cluster-eco-10, 171 partition inputs took
# 330 ps to 1.5 ns at SS, where the kit's cells inside take at most 320 ps. The view
# gets the lowest default_max_transition of the kit's standard cells at its corner, on
# every pin: the flow buffers every port, so standard cells alone sit behind the pins.
if {[info exists ::env(VIEW_SLEW_LIMIT)] && $::env(VIEW_SLEW_LIMIT) eq "1"} {
  set limit ""
  set unit ""
  foreach lib_file $::env([string toupper $view]_LIB_FILES) {
    if {![string match *asap7sc7p5t* [file tail $lib_file]]} continue
    set text [exec sh -c "zcat -f $lib_file | head -c 20000"]
    if {[regexp {time_unit\s*:\s*"?([^";]+)"?\s*;} $text -> lib_unit]} {
      if {$unit ne "" && $unit ne $lib_unit} {
        error "write_views: time units $unit and $lib_unit in the kit's Liberty"
      }
      set unit $lib_unit
    }
    if {[regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> value]} {
      if {$limit eq "" || $value < $limit} {
        set limit $value
      }
    }
  }
  if {$limit eq ""} {
    error "write_views: no default_max_transition in the kit's Liberty"
  }
  set handle [open $view_lib]
  set text [read $handle]
  close $handle
  if {![regexp {time_unit\s*:\s*"([^"]+)"} $text -> view_unit] || $view_unit ne $unit} {
    error "write_views: the view's time unit is not the kit's ($unit)"
  }
  set first_line_end [string first "\n" $text]
  if {![string match "library (*" [string range $text 0 $first_line_end]]} {
    error "write_views: $view_lib does not open with its library group"
  }
  set text "[string range $text 0 $first_line_end]  default_max_transition : $limit;\n[string range $text [expr {$first_line_end + 1}] end]"
  # OpenSTA applies a library's default only to output pins: each input gets its own.
  set inputs [regsub -all -line {^(\s*)direction\s*:\s*input\s*;\s*$} $text "&\n\\1max_transition : $limit;" text]
  if {!$inputs} {
    error "write_views: no input pin in $view_lib"
  }
  set handle [open $view_lib w]
  puts -nonewline $handle $text
  close $handle
  puts "write_views: default_max_transition $limit $unit, and max_transition on $inputs input pins, in $view_lib"
}
