# Scan chains reordered by clock leaf, once the tree is built
#
# The chains are stitched by location after global placement, before any clock leaf
# exists, so a chain steps from leaf to leaf at random, and every link whose capturing
# flop sits on the later leaf misses hold in shift. Each chain keeps its flops, its head
# and its tail; inside it, the flops of one leaf net become one run, and the runs follow
# the chain's old order (by the mean old position of their flops).

proc scan_sink {net} {
  foreach term [$net getITerms] {
    if {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "SI"} {
      return $term
    }
  }
  return ""
}

proc scan_leaf_order {block} {
  set chain 0
  set moved_links 0
  while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_out eq "NULL"} {
      error "scan_leaf_order: scan_out\[$chain\] is missing"
    }

    # Walk the chain from its head
    set head_net [$scan_in getNet]
    set net $head_net
    set flops {}
    while {1} {
      set sink [scan_sink $net]
      if {$sink eq ""} break
      set flop [$sink getInst]
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
      if {[llength $flops] > 100000} {
        error "scan_leaf_order: chain $chain does not end"
      }
    }
    # The tail is the scan_out port or the port buffer in front of it.
    set tail $scan_out
    set tail_net [$scan_out getNet]
    foreach term [$tail_net getITerms] {
      if {[$term isOutputSignal] && [string match scan_out_buffer_* [[$term getInst] getName]]} {
        set tail [[$term getInst] findITerm A]
      }
    }
    if {[$tail getNet] ne $net} {
      error "scan_leaf_order: chain $chain ends on [$net getName], not at scan_out\[$chain\]"
    }
    if {[llength $flops] < 2} {
      error "scan_leaf_order: chain $chain has [llength $flops] flops"
    }

    # Runs of one leaf net, in the order of their mean old position
    set position 0
    set runs [dict create]
    foreach flop $flops {
      dict lappend runs [[[$flop findITerm CLK] getNet] getName] [list $position $flop]
      incr position
    }
    set keyed {}
    dict for {leaf members} $runs {
      set sum 0
      foreach member $members {
        incr sum [lindex $member 0]
      }
      lappend keyed [list [expr {double($sum) / [llength $members]}] $members]
    }
    set order {}
    foreach run [lsort -real -index 0 $keyed] {
      foreach member [lindex $run 1] {
        lappend order [lindex $member 1]
      }
    }

    # Links again: head, flop to flop, tail
    set leaf_changes 0
    set previous_leaf ""
    foreach flop $order {
      [$flop findITerm SI] disconnect
    }
    $tail disconnect
    set net $head_net
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
      set leaf [[$flop findITerm CLK] getNet]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr leaf_changes
      }
      set previous_leaf $leaf
    }
    $tail connect $net

    set old_changes 0
    set previous_leaf ""
    foreach flop $flops {
      set leaf [[$flop findITerm CLK] getNet]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr old_changes
      }
      set previous_leaf $leaf
    }
    puts "scan_leaf_order: chain $chain, [llength $order] flops on [dict size $runs] leaf nets,\
          leaf changes $old_changes before and $leaf_changes after"
    incr chain
  }
  if {!$chain} {
    error "scan_leaf_order: no scan_in port"
  }
}
