# Detailed route

source flow/open.tcl
source flow/checks.tcl
set reports $build/reports/route
file mkdir $reports

detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1

# Mend the markers that the router leaves at the SRAM pins
set markers [finish_route]
puts "detail route: $markers markers left"
check_wiring

# Repair setup on extracted wires where the level asks for it
# At the top, hold repair with both corners in one session padded the paths
# between axi_clk and core_clk far beyond need (136 ps of hold slack at FF
# when timed alone), and the routed padding cost setup; hold is left as it is.
if {$::env(ROUTED_REPAIR_ROUNDS) > 0} {
  set_propagated_clock [all_clocks]
  repair_routed_timing -rounds $::env(ROUTED_REPAIR_ROUNDS) -skip_hold \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -route_args [list -droute_end_iter 64]
  set markers [finish_route]
  puts "detail route: $markers markers left after repair"
}
set out [open $reports/markers.txt w]
puts $out $markers
close $out

write_db $build/9_drt.odb
write_def $build/9_drt.def
