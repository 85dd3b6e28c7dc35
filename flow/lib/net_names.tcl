# Nets renamed where they share a name with an instance, in a final database in place,
# run by the flow's 'run' target
#
# insert_buffer numbers its buffer and its net with one counter, so a buffer and net
# given the same stem came out with the same name. Verilator rejects such a netlist,
# and the parasitics of those nets went unread. Connectivity does not change; the final
# netlist, DEF and SPEF are written again from the renamed database, as the flow's final
# report writes them.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "net names: $renamed nets renamed"
if {$renamed} {
  write_db $::env(RESULTS_DIR)/6_final.odb
}
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
