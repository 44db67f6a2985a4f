# Slice D0 constraints, functional mode

# Core clock
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27.3 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# AXI clock, divided by two from core_clk outside the slice, so core-to-AXI paths are timed single cycle
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 [get_ports axi_clk]
set_clock_uncertainty -setup 54.5 [get_clocks axi_clk]
set_clock_uncertainty -hold 10 [get_clocks axi_clk]

# Packet-buffer clock
# pb_clk is asynchronous to the other two. Only the pass-through stages and
# their reset synchronizer use it, and no path joins it to the other clocks,
# so it needs no exception; a path that appeared would be timed and show.
create_clock -name pb_clk -period 909 [get_ports pb_clk]
set_clock_uncertainty -setup 27.3 [get_clocks pb_clk]
set_clock_uncertainty -hold 10 [get_clocks pb_clk]

# Hold scan off for functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/common.sdc
set_max_transition 120 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]
set pb [at_mean_arrival pb_clk]

# Payload
set_input_delay {*}$core -max 400 [get_ports {pl_valid pl_data* pl_sop pl_eop pl_bytes* pl_class*}]
set_input_delay {*}$core -min 0 [get_ports {pl_valid pl_data* pl_sop pl_eop pl_bytes* pl_class*}]
set_output_delay {*}$core -max 400 [get_ports pl_ready]
set_output_delay {*}$core -min 0 [get_ports pl_ready]

# Verdict
set_input_delay {*}$core -max 450 [get_ports vd_ready]
set_input_delay {*}$core -min 0 [get_ports vd_ready]
set_output_delay {*}$core -max 450 [get_ports {vd_valid vd_data*}]
set_output_delay {*}$core -min 0 [get_ports {vd_valid vd_data*}]

# AXI4-Lite
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$axi -max 1000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 1000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Packet-buffer bus
set_input_delay {*}$pb -max 500 [get_ports pbi_data*]
set_input_delay {*}$pb -min 0 [get_ports pbi_data*]
set_output_delay {*}$pb -max 450 [get_ports pbo_data*]
set_output_delay {*}$pb -min 0 [get_ports pbo_data*]

# Scan ports, each on the clock of its chain
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 22} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 200 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 200 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$axi -max 200 [get_ports {scan_in[22]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[22]}]
set_output_delay {*}$axi -max 200 [get_ports {scan_out[22]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[22]}]
set_input_delay {*}$pb -max 200 [get_ports {scan_in[23]}]
set_input_delay {*}$pb -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$pb -max 200 [get_ports {scan_out[23]}]
set_output_delay {*}$pb -min 0 [get_ports {scan_out[23]}]

# Resets
# Each port gets a zero delay on its own clock only so that its path has a start.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$axi 0 [get_ports axi_rst_n]
set_input_delay {*}$pb 0 [get_ports pb_rst_n]
# Each reset is asserted and released through two flops of its own clock, so
# the port may change at any time. Bound its path to the first flop to one
# period of that clock, so that a reset is seen within two cycles.
set_max_delay -ignore_clock_latency 909 -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 1818 -from [get_ports axi_rst_n]
set_max_delay -ignore_clock_latency 909 -from [get_ports pb_rst_n]
# An asynchronous input has no hold requirement, since the first flop may take the old or the new value.
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n pb_rst_n}]
