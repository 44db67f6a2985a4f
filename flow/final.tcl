# Fill, final views and reports of the routed level

source flow/open.tcl
source flow/checks.tcl
set block [ord::get_db_block]
set reports $build/reports/route
file mkdir $reports

# Fill the rows and join the fillers' rails
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_supplies 1

# Write the final views before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [get_lib_cells $::env(FILL_CELLS)] $build/final.v

# Extract the routed wires and time both corners
# The timer takes the extraction only through SPEF, read once for each corner.
set_propagated_clock [all_clocks]
# Extract despite router markers, so that a dirty route still gets its reports
extract_parasitics -allow_connection_faults -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/final.spef
}
foreach corner $::env(CORNERS) {
  report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
    -digits 1 > $reports/setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $reports/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/limits.rpt

# Sum up slack, limits, cells and the router's markers
set lines {}
foreach corner $::env(CORNERS) {
  lappend lines [format "setup WNS %s  %.1f ps" $corner [worst_slack -corner $corner -max]]
  lappend lines [format "hold WNS %s   %.1f ps" $corner [worst_slack -corner $corner -min]]
}
lappend lines [format "setup TNS    %.1f ps" [total_negative_slack -max]]
foreach clock [all_clocks] {
  foreach corner $::env(CORNERS) {
    lappend lines [format "insertion %s %s  %.1f ps" [get_name $clock] $corner [mean_clock_arrival [get_name $clock] $corner]]
  }
}
with_output_to_variable limits {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
lappend lines "limit violators  [llength [regexp -all -inline -line {VIOLATED} $limits]]"

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set macro_area 0.0
set cell_area 0.0
set hold_area 0.0
set cells 0
set hold_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[regexp {_ASAP7_75t_SL$} [$master getName]]} {
    incr slvt_cells
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
set dbu [$block getDbUnitsPerMicron]
lappend lines [format "cells        %d" $cells]
lappend lines [format "cell area    %.1f um2" [expr {$cell_area / $dbu / $dbu}]]
lappend lines [format "utilization  %.1f %% of the core less macros" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
lappend lines [format "SLVT cells   %d (%.1f %%)" $slvt_cells [expr {100.0 * $slvt_cells / $cells}]]
lappend lines [format "hold buffers %d, %.1f um2 (%.1f %% of cell area)" $hold_cells \
  [expr {$hold_area / $dbu / $dbu}] [expr {100.0 * $hold_area / $cell_area}]]
set in [open $reports/markers.txt]
set markers [string trim [read $in]]
close $in
lappend lines "router markers  $markers"

puts [join $lines "\n"]
set out [open $reports/summary.rpt w]
puts $out [join $lines "\n"]
close $out
