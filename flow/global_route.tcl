# Global route and repair

source flow/open.tcl
source flow/checks.tcl
set reports $build/reports/route
file mkdir $reports
set_propagated_clock [all_clocks]
source flow/boundary.tcl
aim_boundary_hold
keep_port_buffers

# Route on a quarter less than the tracks, as the platform does, and stop on overflow
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(ROUTE_ADJUSTMENT)
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on the routes, then route what moved
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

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
