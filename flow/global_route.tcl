# Global route and repair

source flow/open.tcl
source flow/checks.tcl
set reports $build/reports/route
file mkdir $reports
set_propagated_clock [all_clocks]
source flow/boundary.tcl
aim_boundary_hold
keep_port_buffers

# Stop where global routing leaves overflow
# The router keeps an overflowing route without an error, and detailed routing
# then starts from it. It writes the congestion report only where some gcell is
# over capacity, so the report is removed first, and the route is clean only
# without one.
proc stop_on_overflow {route report} {
  set gcells 0
  set tracks 0
  if {[file exists $report]} {
    set in [open $report]
    while {[gets $in line] >= 0} {
      if {[regexp {congestion:(\d+)} $line -> over]} {
        incr gcells
        incr tracks $over
      }
    }
    close $in
    if {$gcells == 0} {
      error "global route: $report names no gcell, so the overflow of $route is unknown"
    }
    error "global route: $route left an overflow of $tracks tracks in $gcells gcells ($report)"
  }
  puts "global route: $route left no overflow"
}

# Route on the tracks less the level's cut
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(ROUTE_ADJUSTMENT)
file delete $reports/congestion.rpt $reports/congestion_repair.rpt
global_route -congestion_report_file $reports/congestion.rpt -verbose
stop_on_overflow "the first route" $reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on the routes, then route what moved
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
stop_on_overflow "the route after repair" $reports/congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
check_placement
check_constraints
check_supplies 1
write_db $build/8_grt.odb
write_def $build/8_grt.def
write_guides $build/8_grt.guide
