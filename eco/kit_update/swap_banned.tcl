# Kit update: every xp33 cell to the next drive of its function (ECO_PRE_TCL of eco.tcl)

# Next drive of each function the frozen flow can use as xp33. The first six keep the
# width of the xp33 cell; the others are wider and are legalized with the repairs' cells.
set next_drive {
  INVxp33 INVxp67
  NAND2xp33 NAND2xp5
  AOI21xp33 AOI21xp5
  AOI22xp33 AOI22xp5
  OAI21xp33 OAI21xp5
  OAI22xp33 OAI22xp5
  NOR2xp33 NOR2xp67
  NAND3xp33 NAND3x1
  NOR3xp33 NOR3x1
  O2A1O1Ixp33 O2A1O1Ixp5
  AOI31xp33 AOI31xp67
  OAI31xp33 OAI31xp67
}

set block [ord::get_db_block]
set swapped [dict create]
set wider 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(\w+xp33)_ASAP7_75t_(R|L|SL)$} [$master getName] -> function vt]} continue
  if {![dict exists $next_drive $function]} {
    error "swap_banned: [$inst getName] is $function, which has no other drive"
  }
  set target [dict get $next_drive $function]_ASAP7_75t_$vt
  if {![info exists lib_cell($target)]} {
    set lib_cell($target) [lindex [get_lib_cells */$target] 0]
    if {$lib_cell($target) eq ""} {
      error "swap_banned: no Liberty cell $target"
    }
  }
  set cell $lib_cell($target)
  replace_cell [get_cells [$inst getName]] $cell
  if {[[$inst getMaster] getWidth] != [$master getWidth]} {
    incr wider
  }
  dict incr swapped "[$master getName] $target"
}

set total 0
dict for {pair count} $swapped {
  puts "swap_banned: $count [lindex $pair 0] to [lindex $pair 1]"
  incr total $count
}
puts "swap_banned: $total cells swapped, $wider of them wider"

foreach inst [$block getInsts] {
  if {[string match *xp33_ASAP7_75t_* [[$inst getMaster] getName]]} {
    error "swap_banned: [$inst getName] is still [[$inst getMaster] getName]"
  }
}
