# Power grid

source flow/open.tcl
source flow/checks.tcl

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the level's grid
source flow/$::env(LEVEL).power.tcl
pdngen

check_supplies
check_macros
write_db $build/3_power.odb
