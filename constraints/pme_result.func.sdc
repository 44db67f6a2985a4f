# Result partition constraints, functional mode

# Core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 5 [get_clocks core_clk]

# Hold the scan enable low for functional operation
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc

# Both SRAMs have typical views only, so their cells take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Port budgets, in ps of the 970 ps that the top and the partition share per path
#
# Events come from the banks' output registers, at most one bank and two
# channels away. Bank and result partition get 470 each, and the 30 ps wire
# between them is counted on both sides.
# The packet descriptor and the register bus leave one top register each in
# the north strip, so the top keeps 550 and the partition 420 to its input
# registers. Read data go back to the bridge on the same terms as at the bank.
# The verdict leaves the FIFO's head register for the slice's vd_ pins in
# the south strip beside the partition's south edge, where the top adds only
# its reset gate ahead of the 450 outside, and vd_ready comes back the same
# way. rs_hold crosses the die to ingress in the north strip.
set_input_delay {*}$outside -max 500 [get_ports ev*]
set_input_delay {*}$outside -min 0 [get_ports ev*]
set_input_delay {*}$outside -max 550 [get_ports {pk_* rb_req rb_write rb_addr* rb_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {pk_* rb_req rb_write rb_addr* rb_wdata*}]
set_output_delay {*}$outside -max 500 [get_ports {rb_rdata* rb_ack}]
set_output_delay {*}$outside -min 0 [get_ports {rb_rdata* rb_ack}]
set_output_delay {*}$outside -max 500 [get_ports {vd_valid vd_data* rs_hold}]
set_output_delay {*}$outside -min 0 [get_ports {vd_valid vd_data* rs_hold}]
set_input_delay {*}$outside -max 500 [get_ports vd_ready]
set_input_delay {*}$outside -min 0 [get_ports vd_ready]
set_input_delay {*}$outside -max 400 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
