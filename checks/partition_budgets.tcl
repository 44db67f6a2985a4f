# Partition input budgets against the routed top

# Time the routed top on its own wires, with the partitions' views
source flow/open.tcl
read_spef $build/final.spef
set_propagated_clock [all_clocks]
set mean [mean_clock_arrival core_clk]
puts [format "partition_budgets: core_clk reaches the top's registers at %.1f ps on average" $mean]

# Read each group's budget from the partition's constraints as the input delay outside it
proc budgets {sdc} {
  set found {}
  set file [open $sdc]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^set_input_delay \{\*\}\$outside -max ([0-9.]+) \[get_ports \{?([^\]\}]+)\}?\]} $line -> delay ports]} {
      dict set found $ports $delay
    }
  }
  close $file
  return $found
}

# Compare the latest arrival at each group's pins with its budget
set failures 0
foreach {level sdc} $::env(PARTITION_SDCS) {
  set groups [budgets $sdc]
  if {![dict size $groups]} {
    puts "partition_budgets: FAIL, no input budget read from $sdc"
    incr failures
  }
  set insts [get_cells -filter "ref_name == $level"]
  if {![llength $insts]} {
    puts "partition_budgets: FAIL, the top has no instance of $level"
    incr failures
  }
  foreach inst $insts {
    set name [get_full_name $inst]
    dict for {ports budget} $groups {
      set pins {}
      foreach port $ports {
        lappend pins {*}[get_pins -quiet $name/$port]
      }
      if {![llength $pins]} {
        puts "partition_budgets: FAIL, $name has no pin of $ports"
        incr failures
        continue
      }
      with_output_to_variable text { report_checks -path_delay max -to $pins -digits 1 }
      if {![regexp {([-0-9.]+)\s+data arrival time} $text -> arrival]} {
        puts "partition_budgets: $name $ports: no timed path"
        continue
      }
      set outside [expr {$arrival - $mean}]
      set verdict [expr {$outside <= $budget ? "within" : "OVER"}]
      if {$verdict eq "OVER"} {
        incr failures
      }
      puts [format "partition_budgets: %-8s %-40s arrives %6.1f ps after the mean, budget %5.1f ps, %s" \
        $name $ports $outside $budget $verdict]
    }
  }
}
if {$failures} {
  puts "partition_budgets: FAIL, $failures groups over their budget"
  exit 1
}
puts "partition_budgets: PASS"
