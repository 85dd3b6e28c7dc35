# Clock groups balanced again on global-route parasitics (POST_GLOBAL_ROUTE_TCL)
# The tree stage balances on the placement estimate, and after routing the groups of
# cluster-route-6 spread over 100 ps. Global routing knows each clock wire's layers, so
# early groups get more buffers here, and timing is repaired once more.

source [file join [file dirname [info script]] clock_report.tcl]

proc clock_grt_refresh {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
set ::clock_refresh_command clock_grt_refresh

estimate_parasitics -global_routing
puts "clock_grt: clock groups on global-route parasitics, before"
report_partition_clocks

global_route -start_incremental
balance_clock_groups BUFx4_ASAP7_75t_L
puts "clock_grt: clock groups on global-route parasitics, after"
report_partition_clocks

# Timing repair once more on the moved clock
repair_timing_helper
detailed_placement

# The incremental route keeps the first route's nets where it can, and once left a single
# gcell over by one among the DLP registers at the south channel's east end, where a
# first route with 30 rounds had ended with none. Such a miss is routed again from the
# start; that route must end without overflow.
if {[catch {global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock_grt.rpt} message]} {
  puts "clock_grt: the incremental route ended with overflow ($message), routed again from the start"
  global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock_grt.rpt
}
check_placement -verbose
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

# The guides file to match the database, which the detailed router reads
write_guides $::env(RESULTS_DIR)/route.guide
unset ::clock_refresh_command
