# Reference pin of the cluster's port budgets, sourced by func.sdc and shift.sdc
#
# The budgets hold against the mean clock arrival of the top's own registers, as signoff's
# at_mean_arrival finds it: there the partitions are macros and none of their registers
# counts. A flat session (checks/flat_timing.tcl) links the partitions' registers as leaf
# cells too, and their mean lies elsewhere (on cluster-eco-10 at the slow corner the
# register nearest the flat mean was inside u_port4, clocked 48 ps before the top's).
# Such a session sets ::port_budget_exclude to a pattern of instance names (u_port*/*);
# the mean and the register nearest it are then taken over the other registers, as the
# top's own session takes them.

proc port_budget_reference {clock} {
  if {![info exists ::port_budget_exclude]} {
    return [at_mean_arrival $clock]
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach other [sta::all_clocks] {
      if {![$other is_virtual] && ![$other is_propagated]} {
        sta::set_propagated_clock $other
      }
    }
  }
  set all [::clock_arrival::latencies]
  if {![dict exists $all $clock]} {
    error "port_budget_reference: $clock reaches no register"
  }
  set kept {}
  dict for {pin corners} [dict get $all $clock] {
    if {[string match $::port_budget_exclude [sta::get_full_name [$pin instance]]]} continue
    dict set kept $pin $corners
  }
  if {![dict size $kept]} {
    error "port_budget_reference: every register of $clock matches $::port_budget_exclude"
  }
  set sums {}
  dict for {pin corners} $kept {
    dict for {corner time} $corners {
      dict lappend sums $corner $time
    }
  }
  set means [dict map {corner values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set ranked {}
  dict for {pin corners} $kept {
    set off 0
    dict for {corner time} $corners {
      set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name pin
  set ::port_budget_chosen($clock) $name
  return [list -clock $clock -reference_pin $pin]
}
