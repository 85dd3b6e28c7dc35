# Nets renamed where they share a name with an instance, on a final database in place
#
# insert_buffer numbers its buffer and its net with one counter, so a buffer and net
# given the same stem came out with the same name. Verilator rejects such a netlist,
# and the parasitics of those nets went unread. Connectivity does not change.

read_db $::env(NET_NAMES_DB)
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
write_db $::env(NET_NAMES_DB)
