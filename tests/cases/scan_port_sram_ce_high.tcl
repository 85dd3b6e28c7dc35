# Bad input for the scan shift check: one ring SRAM's chip enable tied high, as if the
# wrapper did not hold it low in shift
set block [ord::get_db_block]
set sram ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set sram $inst
    break
  }
}
if {$sram eq ""} {
  error "scan_port_sram_ce_high: no fakeram_256x128"
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R] bad_ce_tie]
$tie setLocation {*}[$sram getLocation]
$tie setPlacementStatus PLACED
set net [odb::dbNet_create $block bad_ce_high]
[$tie findITerm H] connect $net
set pin [$sram findITerm ce_in]
$pin disconnect
$pin connect $net
puts "scan_port_sram_ce_high: [$sram getName]/ce_in tied high"
