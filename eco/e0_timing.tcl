# Timing of the E0 change

source flow/open.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/final.spef
}
set lines {}

# Collect the changed nets
set in [open $build/reports/eco/nets.txt]
set names [split [string trim [read $in]] \n]
close $in
set nets {}
foreach name $names {
  set net [get_nets -quiet [string map {\\ {}} $name]]
  if {![llength $net]} {
    set net [get_nets -quiet $name]
  }
  if {![llength $net]} {
    error "e0_timing: no net $name in the E0 top"
  }
  lappend nets $net
}

# Report the worst paths through them, setup at SS and hold at FF
foreach {kind corner delay} {setup SS max hold FF min} {
  set ends [find_timing_paths -corner $corner -path_delay $delay -through $nets -group_path_count 5 \
    -endpoint_path_count 1 -sort_by_slack]
  lappend lines [format "%s at %s through the changed nets, worst %.1f ps" $kind $corner [get_property [lindex $ends 0] slack]]
  foreach end $ends {
    lappend lines [format "  %8.1f ps  %s from %s" [get_property $end slack] [get_full_name [get_property $end endpoint]] \
      [get_full_name [get_property $end startpoint]]]
  }
  lappend lines [format "%s at %s in the whole top, worst %.1f ps" $kind $corner [worst_slack -corner $corner -$delay]]
}

# Report the slowest transitions on the changed nets, and those over their limit
set slews {}
set pins {}
foreach net $nets {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    dict set pins [get_full_name $pin] 1
  }
  lappend slews [list [get_full_name $net] $worst]
}
set slews [lsort -real -decreasing -index 1 $slews]
with_output_to_variable violators {
  report_check_types -max_slew -max_capacitance -violators -verbose
}
set over 0
foreach {match pin} [regexp -all -inline -line {^Pin (\S+)} $violators] {
  if {[dict exists $pins $pin]} {
    incr over
  }
}
lappend lines [format "transition on the changed nets, worst %.1f ps, %d pins over their slew or load limit" \
  [lindex $slews 0 1] $over]
foreach entry [lrange $slews 0 4] {
  lappend lines [format "  %8.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
}
lappend lines "limit violators in the whole top  [llength [regexp -all -inline -line {VIOLATED} $violators]]"

puts [join $lines \n]
set out [open $::env(TIMING_OUT) w]
puts $out [join $lines \n]
close $out
