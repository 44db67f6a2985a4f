# Bank D0 constraints, functional mode

# Core clock
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27.3 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Hold the scan enable low for functional operation
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc
set_max_transition 120 [current_design]

# The suffix SRAM has a typical view only, so its cells take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Port budgets, in ps of the 881.7 ps that the top and the bank share per path
#
# Each side keeps A0's share of the shorter period. The broadcast and the
# register bus cross the die from one top register each, so the top keeps 500
# and the bank 381.7 to its input registers. Read data and events leave bank
# registers, and the bank keeps 431.7 to its pins. The synchronized reset
# keeps 521.7 for its buffer tree.
set_input_delay {*}$outside -max 500 [get_ports {bc_* rb_req rb_write rb_addr* rb_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {bc_* rb_req rb_write rb_addr* rb_wdata*}]
set_output_delay {*}$outside -max 450 [get_ports {rb_rdata* rb_ack}]
set_output_delay {*}$outside -min 0 [get_ports {rb_rdata* rb_ack}]
set_output_delay {*}$outside -max 450 [get_ports ev_*]
set_output_delay {*}$outside -min 0 [get_ports ev_*]
set_input_delay {*}$outside -max 360 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$outside -max 450 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 450 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
