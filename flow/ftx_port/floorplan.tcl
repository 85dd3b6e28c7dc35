# ftx_port floorplan: ring SRAMs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# Ring SRAMs
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend srams $inst
  }
}
if {[llength $srams] != 4} {
  error "floorplan: expected four fakeram_256x128, found [llength $srams]"
}
set master [[lindex $srams 0] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]

# Stacks
# Bank 0 stands on the west edge, mirrored so that its pins face east, and bank 1 on the
# east edge faces west; the tracker and arbiter take the column between them. The stamp
# stage is the largest unit, so the band below the stacks gets four sevenths of the height
# they leave and the ingress and packer the band above.
# The two SRAMs of a stack stand four rows apart: abutted, the upper one's lowest pin
# (rdata[0] on M4) lay within spacing of the lower one's edge (port-route-2).
set stack_gap [expr {4 * $row_height}]
set free_height [expr {$core_top - $core_bottom - 2 * $sram_height - $stack_gap}]
set stack_bottom [expr {$core_bottom + round($free_height * 4 / 7 / $row_height) * $row_height}]

foreach inst $srams {
  set name [$inst getName]
  switch -glob $name {
    *bank0* { set x $core_left; set orientation MY }
    *bank1* { set x [expr {$core_right - $sram_width}]; set orientation R0 }
    default { error "floorplan: $name is in neither bank" }
  }
  switch -glob $name {
    *_lo* { set y $stack_bottom }
    *_hi* { set y [expr {$stack_bottom + $sram_height + $stack_gap}] }
    default { error "floorplan: $name is neither the low nor the high half" }
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
