# Bank constraints, scan shift mode

# Core clock at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 5 [get_clocks core_clk]

# Hold the scan enable high for shift
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc

# The suffix SRAM has a typical view only, so its cells take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Give every port 30% of the shift period outside the bank
set inputs [delete_from_list [all_inputs] [get_ports {core_clk scan_en}]]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
