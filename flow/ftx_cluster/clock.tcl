# ftx_cluster clock tree, sourced before and after clock_tree_synthesis

# Before the tree
# The router keeps clock wires on M5 to M7 (global_route.tcl): M6 along the channels, M5
# and M7 across them. The tree is sized for those layers rather than the platform's
# average clock wire of 51 ohm/um.
if {![info exists ::cluster_tree_pending]} {
  set_wire_rc -clock -layers {M5 M6}
  set ::cluster_tree_pending 1

  # East registers on clock buffers of their own
  # Left on the tree of ungated registers, the east registers came 240 ps apart and up to
  # 170 ps after the gated registers, because that tree spans the die from a root over a
  # partition. A buffer amid each channel's east registers makes them a local tree like
  # the fabric slices' gated ones, which the tree builder then balances with those.
  set block [ord::get_db_block]
  set partition_bottom [[[$block findInst u_port0] getBBox] yMin]
  set clock_net [[$block findBTerm clk_link] getNet]
  set groups [dict create north {} south {}]
  foreach pin [$clock_net getITerms] {
    set inst [$pin getInst]
    if {![string match u_east* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set channel [expr {[[$inst getBBox] yMin] < $partition_bottom ? "south" : "north"}]
    dict lappend groups $channel $pin
  }
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  dict for {channel pins} $groups {
    if {![llength $pins]} {
      error "clock: no east register in the $channel channel"
    }
    set x 0
    set y 0
    foreach pin $pins {
      set box [[$pin getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [$box yMin]
    }
    set buffer [odb::dbInst_create $block $master clkbuf_east_$channel]
    $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clk_east_$channel]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
    }
    puts "clock: [llength $pins] east registers of the $channel channel on clkbuf_east_$channel"
  }
  return
}

# Port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_TIMING_SDC)
estimate_parasitics -placement

# Every clock group to the partitions' flops (clock_report.tcl)
source [file join [file dirname [info script]] clock_report.tcl]
report_partition_clocks
balance_clock_groups BUFx4_ASAP7_75t_L
estimate_parasitics -placement
report_partition_clocks

repair_timing_helper
detailed_placement
