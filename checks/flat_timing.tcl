# Flat timing of the slice across its levels

# Read the corner's cells and macros
set corner $::env(CORNER)
set out $::env(FLAT_OUT)
file mkdir $out
foreach lib $::env(${corner}_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS_FLAT) {
  read_liberty $lib
}

# Link the routed netlists of the three levels under the top
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design pme_top

# Read each level's parasitics from its sign-off run, the partitions' at every instance
set runs $::env(LEVEL_RUNS)
read_spef [dict get $runs pme_top]/parasitics/$corner.spef
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  read_spef -path $bank [dict get $runs pme_bank]/parasitics/$corner.spef
}
read_spef -path u_result [dict get $runs pme_result]/parasitics/$corner.spef

# Time the mode with propagated clocks
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Report setup at the slow corner and hold at both
set report $out/$::env(MODE)_$corner.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "flat_timing: %s %s setup %.1f ps, hold %.1f ps" $::env(MODE) $corner $setup $hold]

# Fail on a miss that this corner judges
set failed 0
if {$corner eq "SS" && $setup < 0} {
  puts "flat_timing: FAIL, setup misses at $corner"
  set failed 1
}
if {$hold < 0} {
  puts "flat_timing: FAIL, hold misses at $corner"
  set failed 1
}
exit $failed
