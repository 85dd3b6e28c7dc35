# Floorplan and scan targets of the placed block, and the flow settings behind them

# The block's config.mk is in the environment; CHECK_DB and CHECK_START_DB name other
# databases than the flow's.
set results $::env(RESULTS_DIR)
set placed_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results/3_place.odb"}]
set start_file [expr {[info exists ::env(CHECK_START_DB)] ? $::env(CHECK_START_DB) : "$results/2_floorplan.odb"}]

set failures 0
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

foreach file [list $placed_file $start_file] {
  if {![file exists $file]} {
    puts "FAIL  no database $file"
    exit 1
  }
}
read_db $placed_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc is_physical {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

proc area_of {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Utilization
# Cells, taps and SRAMs over the core, as sign-off counts it, at the start of placement.
set target 52.0
set tolerance 2.0
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start_file
set start_block [[$start_db getChip] getBlock]
set used 0.0
foreach inst [$start_block getInsts] {
  set used [expr {$used + [area_of [$inst getMaster]]}]
}
set core [$start_block getCoreArea]
set start_util [expr {100 * $used / ([um [$core dx]] * [um [$core dy]])}]
verdict [expr {abs($start_util - $target) <= $tolerance}] \
  [format "utilization at the start %.1f%% (target %.0f%% within %.0f points)" $start_util $target $tolerance]
odb::dbDatabase_destroy $start_db

set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [area_of [$inst getMaster]]}]
}
set core [$block getCoreArea]
puts [format "note  utilization after placement %.1f%%" [expr {100 * $used / ([um [$core dx]] * [um [$core dy]])}]]

# Ring SRAMs
# Bank 0 flush with the west core edge and mirrored, bank 1 flush with the east edge,
# each stack low half below high half, every signal pin on the edge that faces the centre.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    dict set srams [$inst getName] $inst
  }
}
verdict [expr {[dict size $srams] == 4}] "four fakeram_256x128 ([dict size $srams])"
dict for {name inst} $srams {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {[string match *bank0* $name]} {
    verdict [expr {$orient eq "MY" && [$box xMin] == [$core xMin]}] "$name on the west core edge, mirrored ($orient)"
    set inner [$box xMax]
  } else {
    verdict [expr {$orient eq "R0" && [$box xMax] == [$core xMax]}] "$name on the east core edge, unmirrored ($orient)"
    set inner [$box xMin]
  }
  set outward 0
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ni {POWER GROUND}} {
      set pin_box [$pin getBBox]
      if {abs(([$pin_box xMin] + [$pin_box xMax]) / 2 - $inner) > 0.1 * $dbu} {
        incr outward
      }
    }
  }
  verdict [expr {$outward == 0}] "$name signal pins on its inner edge ($outward elsewhere)"
  verdict [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] \
    "$name inside the core"
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed ([$inst getPlacementStatus])"
}
foreach bank {bank0 bank1} {
  set low [lsearch -inline -glob [dict keys $srams] *${bank}_lo*]
  set high [lsearch -inline -glob [dict keys $srams] *${bank}_hi*]
  if {$low ne "" && $high ne ""} {
    set low_box [[dict get $srams $low] getBBox]
    set high_box [[dict get $srams $high] getBBox]
    # four rows apart (floorplan.tcl), so the upper half's lowest pin keeps its spacing;
    # the macro placer snaps the upper half to its own grid, 1.056 um for 1.08
    set gap [expr {[$high_box yMin] - [$low_box yMax]}]
    set rows [expr {double($gap) / [[[lindex [$block getRows] 0] getSite] getHeight]}]
    verdict [expr {[$low_box xMin] == [$high_box xMin] && abs($rows - 4.0) < 0.5}] \
      "$bank stacked, low half below high half, about four rows apart ([format %.2f $rows] rows)"
  } else {
    verdict 0 "$bank has a low and a high half"
  }
}

# Keep-outs
# No cell within the row halo of an SRAM.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set intruders 0
dict for {name sram} $srams {
  set box [$sram getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] "no cell inside an SRAM's halo ($intruders)"

# Pins
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  return [[lindex [$bterm getBPins] 0] getBBox]
}
proc bus {name} {
  set block [ord::get_db_block]
  set bits {}
  for {set index 0} {[$block findBTerm "$name\[$index\]"] ne "NULL"} {incr index} {
    lappend bits "$name\[$index\]"
  }
  return $bits
}
set south_order [concat phy_valid phy_sof [bus phy_data] phy_credit [bus dlp]]
set misplaced {}
set layers_used {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend misplaced $name
    continue
  }
  foreach box [[lindex $bpins 0] getBoxes] {
    dict set layers_used [[$box getTechLayer] getName] 1
  }
  set box [[lindex $bpins 0] getBBox]
  if {$name in $south_order} {
    set on_edge [expr {[$box yMin] == [$die yMin]}]
  } else {
    set on_edge [expr {[$box yMax] == [$die yMax]}]
  }
  if {!$on_edge} {
    lappend misplaced $name
  }
}
verdict [expr {![llength $misplaced]}] "PHY and DLP pins on the south edge, all others north ([llength $misplaced] astray: [lrange $misplaced 0 4])"
verdict [expr {[lsort [dict keys $layers_used]] eq {M3 M5}}] "signal pins on M3 and M5 ([lsort [dict keys $layers_used]])"

proc ascending {names} {
  set last ""
  foreach name $names {
    set box [pin_box $name]
    if {$box eq ""} {
      return "$name missing"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$last ne "" && $x <= $last} {
      return "$name out of order"
    }
    set last $x
  }
  return ""
}
set problem [ascending $south_order]
verdict [expr {$problem eq ""}] "south pins west to east: valid, sof, data\[0\] to data\[255\], credit, dlp ($problem)"
set problem [ascending [bus in_data]]
verdict [expr {$problem eq ""}] "fabric data pins ascending west to east ($problem)"
set box [pin_box clk_link]
set offset [expr {$box eq "" ? 1e9 : [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x)}]]}]
verdict [expr {$box ne "" && [$box yMax] == [$die yMax] && $offset <= 0.1}] \
  [format "clock pin at the north centre (%.3f um off)" $offset]
set unfixed 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {FIRM LOCKED COVER}} {
      incr unfixed
    }
  }
}
verdict [expr {$unfixed == 0}] "every pin fixed ($unfixed not)"

# Routing layers
set top_layer [$tech findLayer M6]
verdict [expr {$::env(MAX_ROUTING_LAYER) eq "M6"}] "MAX_ROUTING_LAYER M6 ($::env(MAX_ROUTING_LAYER))"
set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
        dict set above [$layer getName] 1
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach {layer_name} [lsort -unique [lmap shape [$wire getShapes] {[[$shape getTechLayer] getName]}]] {
      if {[[$tech findLayer $layer_name] getRoutingLevel] > [$top_layer getRoutingLevel]} {
        dict set above $layer_name 1
      }
    }
  }
}
verdict [expr {![dict size $above]}] "nothing above M6 ([dict keys $above])"
set supply_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_pins [[$box getTechLayer] getName] 1
      }
    }
  }
}
verdict [expr {[dict keys $supply_pins] eq {M6}}] "supply pins on M6 ([dict keys $supply_pins])"

# Threshold voltages
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / max($cells, 1)}]
verdict [expr {$share <= 35.0}] [format "SLVT %.1f%% of %d cells (at most 35%%)" $share $cells]
verdict [expr {[lindex $::env(ASAP7_USE_VT) 0] eq "LVT"}] "LVT named first, so flops and clock buffers are LVT ($::env(ASAP7_USE_VT))"
set flops 0
set lvt_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr flops
    if {[string match *_ASAP7_75t_L $name]} {
      incr lvt_flops
    }
  }
}
puts "note  $lvt_flops of $flops flops LVT"

# Dont-use list
set dont_use $::env(DONT_USE_CELLS)
set needed [list DFFHQx4_ASAP7_75t_*]
foreach function {A2O1A1I AOI222 AOI311 AOI321 AOI32 AOI331 AOI332 AOI333 AOI33 OAI222 OAI311 OAI321 OAI322 OAI32 OAI331 OAI332 OAI333 OAI33} {
  lappend needed ${function}xp33_ASAP7_75t_*
}
set missing {}
foreach pattern $needed {
  if {$pattern ni $dont_use} {
    lappend missing $pattern
  }
}
verdict [expr {![llength $missing]}] "dont-use list holds DFFHQx4 and the eighteen xp33-only functions ([llength $missing] missing)"
set extra {}
foreach pattern $dont_use {
  if {$pattern ni $needed} {
    lappend extra $pattern
  }
}
verdict [expr {![llength $extra]}] "dont-use list holds nothing else ($extra)"
set banned 0
foreach inst [$block getInsts] {
  foreach pattern $dont_use {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr banned
    }
  }
}
verdict [expr {$banned == 0}] "no dont-use cell placed ($banned)"

# Scan
# Every flop is an SDFH with SE on scan_en, and the chains run from scan_in[n] through SI
# and QN to scan_out[n], through buffers the flow may have added.
proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}
proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
  return NULL
}
# Input pins of the named kind reached from a net through repeaters
proc reached {net pin_name} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {[[$pin getMTerm] getName] eq $pin_name} {
        lappend found $pin
      } elseif {[is_repeater $inst]} {
        lappend nets [output_net $inst]
      }
    }
  }
  return $found
}
proc reaches_port {net port} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal] && [is_repeater [$pin getInst]]} {
        lappend nets [output_net [$pin getInst]]
      }
    }
  }
  return 0
}

set flops {}
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    dict set flops [$inst getName] 0
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    lappend plain [$inst getName]
  }
}
verdict [expr {![llength $plain]}] "every flop a scan flop ([dict size $flops] SDFH, [llength $plain] others: [lrange $plain 0 2])"

set enabled 0
set gates 0
set gates_enabled 0
foreach pin [reached [[$block findBTerm scan_en] getNet] SE] {
  if {[string match SDFH* [[[$pin getInst] getMaster] getName]]} {
    incr enabled
  }
  if {[string match ICG* [[[$pin getInst] getMaster] getName]]} {
    incr gates_enabled
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
  }
}
verdict [expr {$enabled == [dict size $flops]}] "SE of every scan flop on scan_en ($enabled of [dict size $flops])"
verdict [expr {$gates_enabled == $gates}] "SE of every clock gate on scan_en ($gates_enabled of $gates)"

set chains [llength [bus scan_in]]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set broken ""
  while 1 {
    set next [reached $net SI]
    if {[llength $next] != 1} {
      if {[llength $next] > 1} {
        set broken "fans out to [llength $next] SI pins"
      }
      break
    }
    set flop [[lindex $next 0] getInst]
    set flop_name [$flop getName]
    if {![dict exists $flops $flop_name] || [dict get $flops $flop_name]} {
      set broken "$flop_name met twice or not a scan flop"
      break
    }
    dict set flops $flop_name 1
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {$broken eq "" && ![reaches_port $net "scan_out\[$chain\]"]} {
    set broken "does not end on scan_out\[$chain\]"
  }
  verdict [expr {$broken eq "" && $length > 0}] "chain $chain: $length flops $broken"
  lappend lengths $length
}
set unchained 0
dict for {name seen} $flops {
  if {!$seen} {
    incr unchained
  }
}
verdict [expr {$unchained == 0}] "every scan flop in a chain ($unchained outside)"
if {[llength $lengths]} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  verdict [expr {$longest - $shortest <= 1}] "chains balanced ($shortest to $longest)"
}

# Channels of the top level
# Only where the block holds partitions: gaps between them and the bands to the die edge.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ftx_port"} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
if {[llength $partitions]} {
  set partitions [lsort -integer -index 0 $partitions]
  set widest 0
  set previous ""
  foreach entry $partitions {
    set box [[lindex $entry 1] getBBox]
    if {$previous ne ""} {
      set widest [expr {max($widest, [$box xMin] - [$previous xMax])}]
    }
    set widest [expr {max($widest, [$die yMax] - [$box yMax], [$box yMin] - [$die yMin])}]
    set previous $box
  }
  verdict [expr {[um $widest] <= 12.0}] [format "top channels at most 12 um (widest %.2f)" [um $widest]]
}

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
