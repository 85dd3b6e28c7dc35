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
    [$buffer findITerm Y] connect $net
    if {$channel eq "north"} {
      [$buffer findITerm A] connect $clock_net
    } else {
      # South feed from the north channel
      # Left to the tree builder, this buffer hung on a north leaf with three other loads
      # and came 60 to 75 ps early at the slow corner. A strong buffer of its own drives
      # the crossing on M7, and the tree builder taps it among the north channel's sinks.
      set partition_top [[[$block findInst u_port0] getBBox] yMax]
      set feed [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clkfeed_east_south]
      $feed setLocation [expr {$x / [llength $pins]}] [expr {$partition_top + 2 * [[[lindex [$block getRows] 0] getBBox] dy]}]
      $feed setPlacementStatus PLACED
      set feed_net [odb::dbNet_create $block clk_east_south_feed]
      $feed_net setSigType CLOCK
      [$feed findITerm A] connect $clock_net
      [$feed findITerm Y] connect $feed_net
      [$buffer findITerm A] connect $feed_net
    }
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

# The tree builder's latency chains out (CLUSTER_CTS_DELAY_CHAINS=remove)
# The tree builder balances the partitions, the clock gates and the register trees with
# chains of delay buffers (delaybuf_*, 88 on cluster-route-7 at 22 ps each at SS) on each
# branch, which bring every group to about 900 ps at SS; the balance below then adds its
# own. The top's registers and the partitions' clock pins so share only the root buffer
# (19 ps), and the 5% derates on the rest cost the PHY credit inputs' window about 44 ps
# of hold at FF and 76 ps of setup at SS (cluster-route-7 rebuilt). With the chains out,
# the balance below brings the groups together at the latest group's arrival.
proc remove_tree_delay_chains {} {
  set block [ord::get_db_block]
  set buffers {}
  foreach inst [$block getInsts] {
    if {[regexp {^delaybuf_\d+_clk_link$} [$inst getName]]} {
      lappend buffers $inst
    }
  }
  if {![llength $buffers]} {
    error "clock: no delay buffer of the tree builder on clk_link"
  }
  foreach inst $buffers {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} {
      error "clock: delay buffer [$inst getName] not between two clock nets"
    }
    foreach pin [$output getITerms] {
      if {[$pin getInst] eq $inst} continue
      $pin disconnect
      $pin connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  puts "clock: [llength $buffers] delay buffers of the tree builder removed"
}
if {[info exists ::env(CLUSTER_CTS_DELAY_CHAINS)] && $::env(CLUSTER_CTS_DELAY_CHAINS) eq "remove"} {
  remove_tree_delay_chains
  estimate_parasitics -placement
}

# Register tree leaves re-clustered
# The tree builder clusters the ungated registers along the north channel into leaves up to
# 120 um long whatever CTS_CLUSTER_DIAMETER says, with two leaf buffers 5 um apart serving
# the same 120 um, and those leaves gave up to 84 ps of clock slew at TT against 60
# (clk2eco). Cutting them with buffers of their own overflowed global routing on M6 in
# the north channel. Instead the registers are cut into the narrowest runs along the
# channel that the tree's leaves can cover, and each leaf buffer takes one run and moves to
# its centre, so no net is added.
proc clock_leaf_loads {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return {}
  }
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin getInst] eq $inst} continue
    set master [[$pin getInst] getMaster]
    if {[$master isBlock] || ![regexp {^(SDFH|DFF|ICG|DHL|DLL)} [$master getName]]} {
      return {}
    }
    lappend loads $pin
  }
  return $loads
}

proc pin_centre {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc leaf_span {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [pin_centre $pin] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc leaf_span_axis {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [pin_centre $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {$width >= $height ? "x" : "y"}]
}

# Runs along one axis, each no wider than width, counted greedily from the low end
proc axis_runs {sorted width} {
  set runs {}
  set current {}
  set start 0
  foreach item $sorted {
    set position [lindex $item 0]
    if {[llength $current] && $position - $start > $width} {
      lappend runs $current
      set current {}
    }
    if {![llength $current]} {
      set start $position
    }
    lappend current $item
  }
  lappend runs $current
  return $runs
}

proc recluster_leaves {pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  set pins {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set loads [clock_leaf_loads $inst]
    if {![llength $loads]} continue
    lappend leaves $inst
    lappend pins {*}$loads
  }
  set count [llength $leaves]
  if {$count < 2 || [llength $pins] < $count} {
    error "clock: fewer than two leaves or too few registers match $pattern"
  }
  set worst 0
  foreach inst $leaves {
    set worst [expr {max($worst, [leaf_span [clock_leaf_loads $inst]])}]
  }
  puts [format "clock: %d leaves of %s with %d registers, the widest over %.1f um" $count $pattern \
    [llength $pins] [expr {$worst / double($dbu)}]]

  # The narrowest runs along the registers' longer side that the leaves can cover
  set axis [expr {[leaf_span_axis $pins] eq "x" ? 0 : 1}]
  set sorted [lsort -integer -index 0 [lmap pin $pins {list [lindex [pin_centre $pin] $axis] $pin}]]
  set low 0
  set high [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}]
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[llength [axis_runs $sorted $middle]] <= $count} {
      set high $middle
    } else {
      set low [expr {$middle + 1}]
    }
  }
  set runs [axis_runs $sorted $low]

  # Spare leaves halve the fullest runs
  while {[llength $runs] < $count} {
    set fullest 0
    for {set index 1} {$index < [llength $runs]} {incr index} {
      if {[llength [lindex $runs $index]] > [llength [lindex $runs $fullest]]} {
        set fullest $index
      }
    }
    set run [lindex $runs $fullest]
    set half [expr {[llength $run] / 2}]
    set runs [lreplace $runs $fullest $fullest [lrange $run 0 [expr {$half - 1}]] [lrange $run $half end]]
  }

  # Runs to the leaf buffers in the same order, each buffer to its registers' centre
  set leaves [lmap item [lsort -integer -index 0 [lmap inst $leaves {list [lindex [$inst getLocation] $axis] $inst}]] {lindex $item 1}]
  set moved 0
  set worst 0
  foreach inst $leaves run $runs {
    set net [[$inst findITerm Y] getNet]
    set x 0
    set y 0
    set group {}
    foreach item $run {
      set pin [lindex $item 1]
      if {[$pin getNet] ne $net} {
        $pin disconnect
        $pin connect $net
        incr moved
      }
      lassign [pin_centre $pin] px py
      incr x $px
      incr y $py
      lappend group $pin
    }
    $inst setLocation [expr {$x / [llength $run] - [[$inst getMaster] getWidth] / 2}] [expr {$y / [llength $run]}]
    $inst setPlacementStatus PLACED
    set worst [expr {max($worst, [leaf_span $group])}]
  }
  puts [format "clock: %d registers to another leaf, the widest leaf over %.1f um" $moved [expr {$worst / double($dbu)}]]
}
recluster_leaves clkbuf_*_clk_link_regs

# Leaf buffers amid their registers
# The router treats a net that reaches register clock pins as a signal net, on M2 to M4.
# A leaf buffer left 95 um from sparse registers gave 114 ps of clock slew at TT, so each
# such buffer over 10 um from its loads moves to their centre, and the net above it takes
# the distance on M5 to M7.
proc centre_leaf_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    set leaf 1
    foreach pin [$net getITerms] {
      if {[$pin getInst] eq $inst} continue
      set load [$pin getInst]
      set master [[$load getMaster] getName]
      if {[$load getMaster] ne "NULL" && [[$load getMaster] isBlock]} { set leaf 0; break }
      if {![regexp {^(SDFH|DFF|ICG|DHL|DLL)} $master]} { set leaf 0; break }
      lappend loads $pin
    }
    if {!$leaf || ![llength $loads] || [llength [$net getBTerms]]} continue
    set x 0.0
    set y 0.0
    foreach pin $loads {
      set box [$pin getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {round($x / [llength $loads])}]
    set y [expr {round($y / [llength $loads])}]
    lassign [$inst getLocation] x0 y0
    set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
    if {$distance <= 10.0} continue
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    puts [format "clock: %s moved %.1f um to the centre of its %d loads" [$inst getName] $distance [llength $loads]]
    incr moved
  }
  puts "clock: $moved leaf buffers moved to their loads"
}
centre_leaf_buffers
detailed_placement
estimate_parasitics -placement

# Every clock group to the partitions' flops (clock_report.tcl)
source [file join [file dirname [info script]] clock_report.tcl]
report_partition_clocks
balance_clock_groups BUFx4_ASAP7_75t_L
estimate_parasitics -placement
report_partition_clocks

repair_timing_helper
detailed_placement
