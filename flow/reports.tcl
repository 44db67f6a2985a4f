# Reports of the placed level

source flow/open.tcl
source flow/checks.tcl
set reports $build/reports/$mode
file mkdir $reports
estimate_parasitics -placement

# Timing at SS with derates and uncertainty, each clock apart
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout input_pins} \
  -digits 1 > $reports/timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold.rpt
report_failing_paths -format tsv -max_count 200 -file $reports/failing_paths.tsv
with_output_to_variable summary {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    report_checks -path_delay max -path_group $name -format end -digits 1
  }
  report_wns -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
}
puts $summary
set out [open $reports/summary.rpt w]
puts $out $summary
close $out

# Shift mode needs its timing alone
if {$mode eq "shift"} {
  exit
}

# Utilization over the core less macros and their halos
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {$::env(MACRO_HALO) * $dbu}]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set macro_area 0.0
set cell_area 0.0
set cells 0
set vt_count {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
    set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
    set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
    set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
    set macro_area [expr {$macro_area + double($x1 - $x0) * ($y1 - $y0)}]
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr vt_count $vt
  }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set lines {}
lappend lines [format "die          %.2f x %.2f um" [expr {[[$block getDieArea] dx] / double($dbu)}] [expr {[[$block getDieArea] dy] / double($dbu)}]]
lappend lines [format "core         %.2f x %.2f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
lappend lines [format "cells        %d" $cells]
lappend lines [format "cell area    %.1f um2" [expr {$cell_area / $dbu / $dbu}]]
lappend lines [format "utilization  %.1f %%" $utilization]
dict for {vt count} $vt_count {
  lappend lines [format "%-4s cells    %d (%.1f %%)" $vt $count [expr {100.0 * $count / $cells}]]
}
set out [open $reports/area.rpt w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]

# Estimate congestion from a trial global route
check_routability -allow_congestion -report_file $reports/congestion.rpt
