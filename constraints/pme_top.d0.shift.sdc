# Slice D0 constraints, scan shift mode

# Every clock port at the shift rate
# axi_clk stays generated from core_clk, as in the chip, and the tester
# drives both ports at one rate while it shifts, so the divide is 1.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 1 [get_ports axi_clk]
create_clock -name pb_clk -period 10000 [get_ports pb_clk]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold scan on for shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/common.sdc
set_max_transition 120 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]
set pb [at_mean_arrival pb_clk]

# Give every port 30% of the shift period, on the clock of its interface
set core_inputs [get_ports {pl_valid pl_data* pl_sop pl_eop pl_bytes* pl_class* vd_ready}]
set core_outputs [get_ports {pl_ready vd_valid vd_data*}]
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
for {set chain 0} {$chain < 22} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
lappend axi_inputs [get_ports {scan_in[22]}]
lappend axi_outputs [get_ports {scan_out[22]}]
set pb_inputs [get_ports {pbi_data* scan_in[23]}]
set pb_outputs [get_ports {pbo_data* scan_out[23]}]
foreach {clock inputs outputs} [list $core $core_inputs $core_outputs $axi $axi_inputs $axi_outputs $pb $pb_inputs $pb_outputs] {
  set_input_delay {*}$clock -max 3000 $inputs
  set_input_delay {*}$clock -min 0 $inputs
  set_output_delay {*}$clock -max 3000 $outputs
  set_output_delay {*}$clock -min 0 $outputs
}

# Resets
# Each port gets a zero delay on its own clock only so that its path has a start.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$axi 0 [get_ports axi_rst_n]
set_input_delay {*}$pb 0 [get_ports pb_rst_n]
# Each reset is asserted and released through two flops of its own clock, so
# the port may change at any time. Bound its path to the first flop to one
# shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {core_rst_n axi_rst_n pb_rst_n}]
# An asynchronous input has no hold requirement, since the first flop may take the old or the new value.
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n pb_rst_n}]
