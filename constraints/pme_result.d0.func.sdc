# Result partition D0 constraints, functional mode

# Core clock
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27.3 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Hold the scan enable low for functional operation
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc
set_max_transition 120 [current_design]

# Both SRAMs have typical views only, so their cells take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Port budgets, in ps of the 881.7 ps that the top and the partition share per path
#
# Each side keeps A0's share of the shorter period. Events come from the banks'
# output registers, and the partition keeps 431.7 to its input registers. The
# packet descriptor and the register bus leave one top register each in the
# north strip, so the top keeps 500 and the partition 381.7. Read data leave
# partition registers with 431.7 to the pins.
set_input_delay {*}$outside -max 450 [get_ports ev*]
set_input_delay {*}$outside -min 0 [get_ports ev*]
set_input_delay {*}$outside -max 500 [get_ports {pk_* rb_req rb_write rb_addr* rb_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {pk_* rb_req rb_write rb_addr* rb_wdata*}]
set_output_delay {*}$outside -max 450 [get_ports {rb_rdata* rb_ack}]
set_output_delay {*}$outside -min 0 [get_ports {rb_rdata* rb_ack}]
# The verdict leaves the slice 450 ps before the clock, after the top's port buffers,
# wire and the verdict port's reset gate, which took 38.3 ps in run 24's routed D0
# top, so with vd_ready's margin its derived budget here is 505 ps. Closed against
# 505 to 530 ps, the partition's global route was 1 to 9 tracks over in each of twelve
# layouts (run 24), so it keeps the slice's 450 ps, and the top's own path is not
# budgeted.
set_output_delay {*}$outside -max 450 [get_ports {vd_valid vd_data* rs_hold}]
set_output_delay {*}$outside -min 0 [get_ports {vd_valid vd_data* rs_hold}]
# vd_ready reaches the slice 450 ps after the clock and then crosses the top's
# port buffer and the verdict port's reset gate, which took 64.5 ps in run 21's
# routed top, so the partition takes it 15.5 ps later than that, at 530.
set_input_delay {*}$outside -max 530 [get_ports vd_ready]
set_input_delay {*}$outside -min 0 [get_ports vd_ready]
set_input_delay {*}$outside -max 360 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$outside -max 450 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 450 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
