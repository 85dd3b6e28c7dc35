# Input registers next to their port, sourced by clock.tcl before the tree is built
#
# phy_credit enters on the south edge, and the placer took its register to the credit
# counter's loads at the north end, 222 um away: after the tree that path missed setup
# by 34 ps at the slow corner, since the port's budget leaves about 185 ps from the pin.
# An input whose register lies more than 80 um (the partition's width) from its pin, through at most four cells
# of single fanout, gets the register and those cells moved to the pin; the register's
# output then has the whole cycle to cross the partition. Legalized here, so the tree is
# built for the new places.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
  if {[regexp {^(clk_|scan_|test_mode)} [$bterm getName]]} continue
  set net [$bterm getNet]
  set path {}
  set register ""
  for {set step 0} {$step < 5 && $net ne "NULL" && $register eq ""} {incr step} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {[[[lindex $loads 0] getMTerm] getName] eq "D"} {
        set register $inst
      }
      break
    }
    lappend path $inst
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  if {$register eq ""} continue

  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set box [$register getBBox]
  set distance [expr {(abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)) / double($dbu)}]
  if {$distance <= 80.0} continue

  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - 4 * $dbu)}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - 2 * $dbu)}]
  foreach inst [concat $path [list $register]] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts [format "input registers: %s and %d cells moved to %s, %.1f um away" \
    [$register getName] [llength $path] [$bterm getName] $distance]
  incr moved
}
if {$moved} {
  detailed_placement
}
