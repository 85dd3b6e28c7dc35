# Vt share, outline, utilization, channels and pins of the final databases

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top_results build/ftx_cluster/results/asap7/ftx_cluster/base
set port_results build/ftx_port/results/asap7/ftx_port/base
set top_file [setting TARGETS_TOP_DB $top_results/6_final.odb]
set port_file [setting TARGETS_PORT_DB $port_results/6_final.odb]
set start_file [setting TARGETS_PORT_START_DB $port_results/2_floorplan.odb]
set result_file [setting TARGETS_FLOORPLAN_RESULT build/checks_timing/targets/floorplan.txt]
file mkdir [file dirname $result_file]

set partitions 8
set slvt_limit 35.0
set aspect_target 2.5
set aspect_tolerance 0.2
set utilization_target 52.0
set utilization_tolerance 2.0
set channel_limit 12.0
set clock_pin_tolerance 1.0

set failures 0
set lines {}
set figures {}
proc verdict {ok text} {
  global failures lines
  set line [format "%-5s %s" [expr {$ok ? "pass" : "FAIL"}] $text]
  puts $line
  lappend lines $line
  if {!$ok} {
    incr failures
  }
}
proc note {text} {
  global lines
  set line "note  $text"
  puts $line
  lappend lines $line
}
proc finish {} {
  global result_file figures lines failures
  set out [open $result_file w]
  dict for {name value} $figures {
    puts $out "figure $name $value"
  }
  foreach line $lines {
    puts $out "line $line"
  }
  puts $out "failures $failures"
  close $out
  puts "$failures failed (floorplan targets)"
  exit [expr {$failures ? 1 : 0}]
}

proc open_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    error "$file holds no design"
  }
  return [$chip getBlock]
}

proc um {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc is_physical {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# {cells slvt}: standard cells with logic, macros and partitions left out
proc vt_count {block} {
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
  return [list $cells $slvt]
}

proc share {slvt cells} {
  return [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
}

# Centre of a pin along its edge, in database units, or "" if it has no shape
proc pin_position {block name axis} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    return ""
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Edge that a pin touches: south, north, east, west, or "" off every edge
proc pin_edge {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    return ""
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [$block getDieArea]
  if {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  } elseif {[$box xMin] == [$die xMin]} {
    return west
  }
  return ""
}

proc bus {block name} {
  set bits {}
  for {set index 0} {[$block findBTerm "$name\[$index\]"] ne "NULL"} {incr index} {
    lappend bits "$name\[$index\]"
  }
  return $bits
}

# First name out of ascending order along the axis, or ""
proc out_of_order {block names axis} {
  set last ""
  foreach name $names {
    set position [pin_position $block $name $axis]
    if {$position eq ""} {
      return "$name has no pin"
    }
    if {$last ne "" && $position <= $last} {
      return "$name not past the pin before it"
    }
    set last $position
  }
  return ""
}

# Signal pins whose edge is not the one their name gives; sides is {pattern edge ...}
proc astray_pins {block sides} {
  set astray {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    foreach {pattern edge} $sides {
      if {[regexp $pattern $name]} {
        set expected $edge
        break
      }
    }
    if {$expected eq "" || [pin_edge $block $name] ne $expected} {
      lappend astray $name
    }
  }
  return $astray
}

proc run {} {
  global top_file port_file start_file partitions figures
  global slvt_limit aspect_target aspect_tolerance utilization_target utilization_tolerance channel_limit clock_pin_tolerance

  set missing {}
  foreach file [list $top_file $port_file $start_file] {
    if {![file readable $file] || [file size $file] == 0} {
      lappend missing $file
    }
  }
  verdict [expr {![llength $missing]}] "databases present ([llength $missing] missing: $missing)"
  if {[llength $missing]} {
    return
  }
  foreach file [list $top_file $port_file $start_file] {
    note "database [file normalize $file]"
  }
  set top [open_block $top_file]
  set port [open_block $port_file]
  set start [open_block $start_file]

  # Partition copies
  set copies {}
  foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] eq [$port getName]} {
      dict set copies [$inst getName] $inst
    }
  }
  set names [lsort -dictionary [dict keys $copies]]
  set expected {}
  for {set index 0} {$index < $partitions} {incr index} {
    lappend expected u_port$index
  }
  verdict [expr {$names eq $expected}] "the top holds $partitions copies of [$port getName], u_port0 to u_port[expr {$partitions - 1}] ($names)"
  if {$names ne $expected} {
    return
  }
  set master [[dict get $copies u_port0] getMaster]
  set port_die [$port getDieArea]
  verdict [expr {[$master getWidth] == [$port_die dx] && [$master getHeight] == [$port_die dy]}] \
    [format "the copies' outline %.3f x %.3f um is the partition database's" [um $top [$master getWidth]] [um $top [$master getHeight]]]

  # SLVT share
  lassign [vt_count $port] port_cells port_slvt
  lassign [vt_count $top] top_cells top_slvt
  set whole_cells [expr {$top_cells + $partitions * $port_cells}]
  set whole_slvt [expr {$top_slvt + $partitions * $port_slvt}]
  foreach {level cells slvt} [list partition $port_cells $port_slvt top $top_cells $top_slvt \
                                "whole cluster, each copy counted" $whole_cells $whole_slvt] {
    set value [share $slvt $cells]
    dict set figures "slvt_pct_[lindex $level 0]" [format %.2f $value]
    verdict [expr {$cells > 0 && $value <= $slvt_limit}] \
      [format "SLVT %.1f%% of %d cells, %s (at most %.0f%%)" $value $cells $level $slvt_limit]
  }

  # Outline
  set die [$top getDieArea]
  set width [um $top [$die dx]]
  set height [um $top [$die dy]]
  set aspect [expr {$width / $height}]
  dict set figures outline_aspect [format %.3f $aspect]
  verdict [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] \
    [format "outline %.3f x %.3f um, %.2f:1 (%.1f within %.1f)" $width $height $aspect $aspect_target $aspect_tolerance]
  set phy {}
  for {set index 0} {$index < $partitions} {incr index} {
    lappend phy phy_p${index}_valid phy_p${index}_sof {*}[bus $top phy_p${index}_data] phy_p${index}_credit
  }
  set south 0
  foreach name $phy {
    if {[pin_edge $top $name] eq "south"} {
      incr south
    }
  }
  verdict [expr {$width > $height && $south == [llength $phy] && [llength $phy] > 0}] \
    "long edges north and south, the PHY's $south of [llength $phy] pins on the south one"

  # Partition utilization
  # Cells, taps and SRAMs over the core at the start of placement, and the same at the end
  # without fill and decaps.
  set start_core [$start getCoreArea]
  set core [$port getCoreArea]
  verdict [expr {[$start_core xMin] == [$core xMin] && [$start_core yMin] == [$core yMin] && [$start_core dx] == [$core dx] && [$start_core dy] == [$core dy]}] \
    "the floorplan database has the final partition's core"
  foreach {when block} [list start $start final $port] {
    set used 0.0
    foreach inst [$block getInsts] {
      set inst_master [$inst getMaster]
      if {$when eq "final" && [regexp {^(FILLER|DECAP)} [$inst_master getName]]} continue
      set used [expr {$used + [um $block [$inst_master getWidth]] * [um $block [$inst_master getHeight]]}]
    }
    set area [expr {[um $block [[$block getCoreArea] dx]] * [um $block [[$block getCoreArea] dy]]}]
    dict set figures utilization_${when}_pct [format %.2f [expr {100.0 * $used / $area}]]
  }
  set value [dict get $figures utilization_start_pct]
  verdict [expr {abs($value - $utilization_target) <= $utilization_tolerance}] \
    [format "partition utilization at the start %.1f%% (%.0f%% within %.0f points)" $value $utilization_target $utilization_tolerance]
  note [format "partition utilization at the end %.1f%% (cells, taps and SRAMs, no fill)" [dict get $figures utilization_final_pct]]

  # Channels
  set row {}
  foreach name $names {
    set box [[dict get $copies $name] getBBox]
    lappend row [list [$box xMin] $name $box]
  }
  set row [lsort -integer -index 0 $row]
  set bottom [[lindex $row 0 2] yMin]
  set top_edge [[lindex $row 0 2] yMax]
  set in_row 1
  foreach entry $row {
    if {[[lindex $entry 2] yMin] != $bottom} {
      set in_row 0
    }
  }
  verdict [expr {$in_row && [lmap entry $row {lindex $entry 1}] eq $names}] \
    "partitions in one row, u_port0 at the west ([lmap entry $row {lindex $entry 1}])"
  set channels [list [list north [expr {[$die yMax] - $top_edge}]] [list south [expr {$bottom - [$die yMin]}]] \
                  [list "west end" [expr {[[lindex $row 0 2] xMin] - [$die xMin]}]] \
                  [list "east end" [expr {[$die xMax] - [[lindex $row end 2] xMax]}]]]
  for {set index 1} {$index < [llength $row]} {incr index} {
    lappend channels [list "gap [lindex $row [expr {$index - 1}] 1] to [lindex $row $index 1]" \
                        [expr {[[lindex $row $index 2] xMin] - [[lindex $row [expr {$index - 1}] 2] xMax]}]]
  }
  set widest 0.0
  foreach entry $channels {
    lassign $entry name width
    set width [um $top $width]
    set widest [expr {max($widest, $width)}]
    verdict [expr {$width > 0 && $width <= $channel_limit}] [format "%s channel %.3f um (at most %.0f)" $name $width $channel_limit]
  }
  dict set figures widest_channel_um [format %.3f $widest]

  # Top pins
  set sides {
    {^phy_p\d+_}                              south
    {^(fab_p\d+_|clk_link$)}                  north
    {^rx_p\d+_}                               east
    {^(apb_|clk_apb$|rst_|scan_|test_mode$)}  west
  }
  set astray [astray_pins $top $sides]
  verdict [expr {![llength $astray]}] \
    "top pins: PHY south, fabric and clk_link north, receive cluster east, APB, clk_apb, resets and test west ([llength $astray] astray: [lrange $astray 0 3])"
  set problem [out_of_order $top $phy x]
  verdict [expr {$problem eq ""}] "south edge west to east in the PHY's lane order, ports 0 to 7, each valid, sof, data\[0\] to \[255\], credit ($problem)"
  set outside {}
  foreach entry $row {
    lassign $entry x name box
    regexp {\d+$} $name index
    foreach pin [concat phy_p${index}_valid phy_p${index}_sof [bus $top phy_p${index}_data] phy_p${index}_credit] {
      set position [pin_position $top $pin x]
      if {$position eq "" || $position < [$box xMin] || $position > [$box xMax]} {
        lappend outside $pin
      }
    }
  }
  verdict [expr {![llength $outside]}] "each port's PHY lane under its own partition ([llength $outside] not: [lrange $outside 0 3])"

  # Partition pins
  set astray [astray_pins $port {{^(phy_|dlp)} south {.} north}]
  verdict [expr {![llength $astray]}] "partition pins: PHY and DLP south, all others north ([llength $astray] astray: [lrange $astray 0 3])"
  set lane [concat phy_valid phy_sof [bus $port phy_data] phy_credit]
  set problem [out_of_order $port $lane x]
  verdict [expr {[llength $lane] > 3 && $problem eq ""}] "partition's south pins west to east: valid, sof, data\[0\] to \[255\], credit ($problem)"
  set clock [pin_position $port clk_link x]
  set centre [expr {([$port_die xMin] + [$port_die xMax]) / 2}]
  set offset [expr {$clock eq "" ? 1e9 : [um $port [expr {abs($clock - $centre)}]]}]
  verdict [expr {[pin_edge $port clk_link] eq "north" && $offset <= $clock_pin_tolerance}] \
    [format "partition clock pin at the north centre (%.3f um off, at most %.0f)" $offset $clock_pin_tolerance]
}

if {[catch {run} message]} {
  verdict 0 "floorplan targets stopped: $message"
}
finish
