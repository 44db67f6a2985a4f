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
# Reroute the nets of any marker left, from fresh global routes
# A V6 cut spacing marker on one net of the D0 top with spares stood through
# every round of finish_route.
proc marked_nets {report} {
  set nets {}
  set in [open $report]
  while {[gets $in line] >= 0} {
    if {[regexp {srcs:.*} $line found]} {
      foreach {-> name} [regexp -all -inline {net:(\S+)} $found] {
        lappend nets $name
      }
    }
  }
  close $in
  lsort -unique $nets
}
for {set round 1} {$markers > 0 && $round <= 2} {incr round} {
  drt::check_drc -output_file $reports/drc_left.rpt
  set names [marked_nets $reports/drc_left.rpt]
  puts "detail route: round $round reroutes [llength $names] nets of markers: [join $names { }]"
  global_route -start_incremental
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1
  set markers [finish_route]
  puts "detail route: $markers markers left after rerouting"
}

set out [open $reports/markers.txt w]
puts $out $markers
close $out

write_db $build/9_drt.odb
write_def $build/9_drt.def
