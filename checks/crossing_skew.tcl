# Skew between core_clk and axi_clk that the slice tolerates

# Time the routed top on the wires of its sign-off run
source flow/open.tcl
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  read_spef -corner $corner $::env(SKEW_SPEF_$corner)
}

# Read the worst slack of the paths from one clock to the other
proc worst {from to kind corner} {
  with_output_to_variable text {
    report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $kind -corner $corner -digits 1
  }
  if {![regexp {([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    puts "crossing_skew: FAIL, no $kind path from $from to $to at $corner"
    exit 1
  }
  return $slack
}

set core_axi_setup [worst core_clk axi_clk max SS]
set axi_core_setup [worst axi_clk core_clk max SS]
set core_axi_hold [worst core_clk axi_clk min FF]
set axi_core_hold [worst axi_clk core_clk min FF]
puts [format "crossing_skew: core_clk to axi_clk, setup %.1f ps at SS, hold %.1f ps at FF" $core_axi_setup $core_axi_hold]
puts [format "crossing_skew: axi_clk to core_clk, setup %.1f ps at SS, hold %.1f ps at FF" $axi_core_setup $axi_core_hold]

# A later axi_clk pin adds to the setup of the paths into axi_clk and takes from their hold,
# and the other way round for the paths out of it
set late [expr {min($core_axi_hold, $axi_core_setup)}]
set early [expr {min($core_axi_setup, $axi_core_hold)}]
puts [format "crossing_skew: axi_clk may reach its pin up to %.1f ps after core_clk and up to %.1f ps before it" $late $early]
if {$late < 0 || $early < 0} {
  puts "crossing_skew: FAIL, the crossing misses timing with the pins aligned"
  exit 1
}
