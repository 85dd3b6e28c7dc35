# Scan chains by location, one for each scan_in bit

set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {!$chains || [llength $flops] < 2 * $chains} {
  error "scan_stitch: $chains scan inputs for [llength $flops] flops"
}

# Port buffers: the master that the flow's port buffering chose for the other outputs
set core [$block getCoreArea]
set port_buffer_master ""
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && [string match BUF* [$master getName]]} {
      set port_buffer_master $master
      break
    }
  }
  if {$port_buffer_master ne ""} break
}
if {$port_buffer_master eq ""} {
  error "scan_stitch: no output port has a buffer to copy"
}

# Net on a flop's QN, made if the output was unused
proc scan_output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

# The flops are cut into equal groups by x. Each chain runs down the west half of its group
# and back up the east half, so it starts and ends near the north edge, where the scan pins
# are. SDFH has only QN, so every link inverts; patterns allow for it.
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set group [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set half [expr {[llength $group] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $group 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 2 [lrange $group $half end]]
  set order [concat $down $up]

  # Head
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }

  # Links
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [scan_output_net $block $inst]
  }

  # Tail: scan_out leaves its tie cell for a port buffer that the last flop drives, so
  # that the port sees one buffer and not the chain's last link.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
  set pin_box [$scan_out getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer_master getWidth])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "scan_out_$chain"]
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  if {$old ne "NULL" && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
    set driver [[lindex [$old getITerms] 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
    }
  }
  puts "scan_stitch: chain $chain has [llength $order] flops"
}
