# Partition port budgets against the routed top

# Time the routed top on its own wires, with the partitions' views
source flow/open.tcl
read_spef $build/final.spef
set_propagated_clock [all_clocks]
set mean [mean_clock_arrival core_clk]
puts [format "partition_budgets: core_clk reaches the top's registers at %.1f ps on average" $mean]

# Read each group's budget from the partition's constraints as the delay outside it
proc budgets {sdc direction} {
  set found {}
  set pattern [string map [list DIRECTION $direction] {^set_DIRECTION_delay \{\*\}\$outside -max ([0-9.]+) \[get_ports \{?([^\]\}]+)\}?\]}]
  set file [open $sdc]
  foreach line [split [read $file] "\n"] {
    if {[regexp $pattern $line -> delay ports]} {
      dict set found $ports $delay
    }
  }
  close $file
  return $found
}

# The worst path out through a group's pins, with its arrival at the pin it leaves by
proc worst_path {pins} {
  with_output_to_variable text { report_checks -path_delay max -through $pins -digits 1 -format full }
  set path {}
  if {![regexp {([-0-9.]+)\s+data arrival time} $text -> arrival]} {
    return $path
  }
  dict set path arrival $arrival
  regexp {([-0-9.]+)\s+data required time} $text -> required
  dict set path required $required
  set edges [regexp -all -inline {[-0-9.]+\s+([-0-9.]+)\s+clock core_clk \(rise edge\)} $text]
  dict set path capture [lindex $edges end]
  regexp {([-0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $text -> uncertainty
  dict set path uncertainty [expr {abs($uncertainty)}]
  set names [lmap pin $pins { get_full_name $pin }]
  foreach line [split $text "\n"] {
    if {[regexp {^\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)\s+[v^]\s+(\S+)} $line -> time name] ||
        [regexp {^\s+[-0-9.]+\s+([-0-9.]+)\s+[v^]\s+(\S+)} $line -> time name]} {
      if {[lsearch -exact $names $name] >= 0} {
        dict set path pin $name
        dict set path pin_arrival $time
        break
      }
    }
  }
  return $path
}

set failures 0
proc judge {name ports outside budget} {
  set verdict [expr {$outside <= $budget ? "within" : "OVER"}]
  if {$verdict eq "OVER"} {
    incr ::failures
  }
  puts [format "partition_budgets: %-8s %-40s %6.1f ps outside, budget %5.1f ps, %s" $name $ports $outside $budget $verdict]
}

proc group_pins {name ports} {
  set pins {}
  foreach port $ports {
    lappend pins {*}[get_pins -quiet $name/$port]
  }
  return $pins
}

foreach {level sdc} $::env(PARTITION_SDCS) {
  set inputs [budgets $sdc input]
  set outputs [budgets $sdc output]
  if {![dict size $inputs] || ![dict size $outputs]} {
    puts "partition_budgets: FAIL, no input or no output budget read from $sdc"
    incr failures
  }
  set insts [get_cells -filter "ref_name == $level"]
  if {![llength $insts]} {
    puts "partition_budgets: FAIL, the top has no instance of $level"
    incr failures
  }
  foreach inst $insts {
    set name [get_full_name $inst]

    # Inputs: the latest arrival at the pins after the mean clock arrival
    dict for {ports budget} $inputs {
      set pins [group_pins $name $ports]
      if {![llength $pins]} {
        puts "partition_budgets: FAIL, $name has no pin of $ports"
        incr failures
        continue
      }
      with_output_to_variable text { report_checks -path_delay max -to $pins -digits 1 }
      if {![regexp {([-0-9.]+)\s+data arrival time} $text -> arrival]} {
        puts "partition_budgets: FAIL, $name $ports: no timed path reaches the pins"
        incr failures
        continue
      }
      judge $name $ports [expr {$arrival - $mean}] $budget
    }

    # Outputs: the time the top needs after the pins, as the output delay that the partition
    # would have to meet for the worst path to meet its required time
    dict for {ports budget} $outputs {
      set pins [group_pins $name $ports]
      if {![llength $pins]} {
        puts "partition_budgets: FAIL, $name has no pin of $ports"
        incr failures
        continue
      }
      set path [worst_path $pins]
      if {![dict exists $path pin_arrival] || ![dict exists $path capture]} {
        puts "partition_budgets: FAIL, $name $ports: no timed path leaves the pins"
        incr failures
        continue
      }
      set after [expr {[dict get $path arrival] - [dict get $path pin_arrival]}]
      set outside [expr {[dict get $path capture] - [dict get $path uncertainty] + $mean + $after - [dict get $path required]}]
      judge $name $ports $outside $budget
    }
  }
}
if {$failures} {
  puts "partition_budgets: FAIL, $failures groups over their budget or not judged"
  exit 1
}
puts "partition_budgets: PASS"
