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
# the north channel. Instead each register goes to the nearest leaf buffer of its tree and
# each buffer to the centre of its registers, a few rounds, so no net is added.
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

proc recluster_leaves {pattern rounds} {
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
  if {[llength $leaves] < 2} {
    error "clock: fewer than two leaves match $pattern"
  }
  set worst 0
  foreach inst $leaves {
    set worst [expr {max($worst, [leaf_span [clock_leaf_loads $inst]])}]
  }
  puts [format "clock: %d leaves of %s with %d registers, the widest over %.1f um" [llength $leaves] $pattern \
    [llength $pins] [expr {$worst / double($dbu)}]]

  # Start from runs of equal count along the registers' longer side, taken by the leaf
  # buffers in the same order, since two buffers in one place would split nothing
  set axis [expr {[leaf_span_axis $pins] eq "x" ? 0 : 1}]
  set sorted [lsort -integer -index 0 [lmap pin $pins {list [lindex [pin_centre $pin] $axis] $pin}]]
  set order [lsort -integer -index 0 [lmap inst $leaves {list [lindex [$inst getLocation] $axis] $inst}]]
  set leaves [lmap item $order {lindex $item 1}]
  set count [llength $leaves]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * [llength $sorted] / $count}]
    set last [expr {($index + 1) * [llength $sorted] / $count - 1}]
    set x 0
    set y 0
    foreach item [lrange $sorted $first $last] {
      lassign [pin_centre [lindex $item 1]] px py
      incr x $px
      incr y $py
    }
    set size [expr {$last - $first + 1}]
    lappend centres [list [expr {$x / $size}] [expr {$y / $size}]]
  }

  for {set round 1} {$round <= $rounds} {incr round} {
    # Registers to the nearest centre
    if {$round > 1} {
      set centres {}
      foreach inst $leaves {
        set box [$inst getBBox]
        lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    set assignment [dict create]
    foreach pin $pins {
      lassign [pin_centre $pin] x y
      set best ""
      set nearest 0
      for {set index 0} {$index < [llength $leaves]} {incr index} {
        lassign [lindex $centres $index] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set nearest $index
        }
      }
      dict lappend assignment $nearest $pin
    }
    if {[dict size $assignment] < [llength $leaves]} {
      puts "clock: round $round would leave a leaf buffer without registers, stopped"
      break
    }
    set moved 0
    dict for {index group} $assignment {
      set net [[[lindex $leaves $index] findITerm Y] getNet]
      foreach pin $group {
        if {[$pin getNet] ne $net} {
          $pin disconnect
          $pin connect $net
          incr moved
        }
      }
    }

    # Each leaf buffer to the centre of its registers
    set worst 0
    dict for {index group} $assignment {
      set inst [lindex $leaves $index]
      set x 0
      set y 0
      foreach pin $group {
        lassign [pin_centre $pin] px py
        incr x $px
        incr y $py
      }
      set x [expr {$x / [llength $group] - [[$inst getMaster] getWidth] / 2}]
      set y [expr {$y / [llength $group]}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set worst [expr {max($worst, [leaf_span $group])}]
    }
    puts [format "clock: round %d, %d registers to another leaf, the widest leaf over %.1f um" $round $moved \
      [expr {$worst / double($dbu)}]]
    if {!$moved} break
  }
}
recluster_leaves clkbuf_*_clk_link_regs 6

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
