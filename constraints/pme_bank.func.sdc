# Bank constraints, functional mode

# Core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 5 [get_clocks core_clk]

# Hold the scan enable low for functional operation
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc

# The suffix SRAM has a typical view only, so its cells take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Port budgets, in ps of the 970 ps that the top and the bank share per path
#
# The broadcast and the register bus leave one top register each in the north
# strip and cross up to 200 um of the die to four banks, so the top keeps 550.
# The bank registers them at its north edge within the 420 that are left.
# Read data go back to the bridge in the north strip on the same terms, so the
# bank has 470 from its register to the pin and the top 500.
# Events go to the input registers of the result partition, at most one bank
# and two channels away. Bank and result partition get 470 each, and the
# 30 ps wire between them is counted on both sides.
# The synchronized reset reaches every register, so the bank keeps 570 for
# its buffer tree.
# Scan data pass straight between a top port and the bank.
set_input_delay {*}$outside -max 550 [get_ports {bc_* rb_req rb_write rb_addr* rb_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {bc_* rb_req rb_write rb_addr* rb_wdata*}]
set_output_delay {*}$outside -max 500 [get_ports {rb_rdata* rb_ack}]
set_output_delay {*}$outside -min 0 [get_ports {rb_rdata* rb_ack}]
set_output_delay {*}$outside -max 500 [get_ports ev_*]
set_output_delay {*}$outside -min 0 [get_ports ev_*]
set_input_delay {*}$outside -max 400 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
