# Hand-off constraints, D0

# Write the port budgets against the register that sign-off takes
# The layout tool's own search for the register nearest the mean clock arrival
# took one 10 ps later than sign-off's in release 1.0, so the hand-off SDC is
# written here in OpenSTA, from the sign-off run's wires at SS.
source flow/read_routed.tcl

# Set the budgets after the tree, as sign-off does
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(OUT_SDC)
puts "handoff_sdc: [file tail $::env(SDC_FILE)] written to $::env(OUT_SDC)"
report_worst_slack -max -digits 1
