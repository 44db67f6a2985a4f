# Checks that stop a stage

# Fail on an untimed endpoint, an unclocked register, a loop or a lost generated clock
proc check_constraints {} {
  with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  }
  set lines [lsearch -all -inline -not [split $report "\n"] {}]

  # Pass over inputs that drive nothing, such as ignored byte strobes: once
  # their delay names a reference pin of the tree, they count as endpoints.
  set block [ord::get_db_block]
  set lines [lmap line $lines {
    set bterm [$block findBTerm [string trim $line]]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ![llength [[$bterm getNet] getITerms]]} continue
    set line
  }]
  if {[llength $lines] == 1 && [regexp {unconstrained endpoints} [lindex $lines 0]]} {
    set lines {}
  }
  if {[llength $lines]} {
    puts [join [lrange $lines 0 49] "\n"]
    error "check_constraints: the constraints leave gaps"
  }
  puts "check_constraints: every endpoint is timed"
}

# Fail on a macro that is unplaced, off the grid, outside the core or on another
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isPlaced]} {
      error "check_macros: $name is not placed"
    }
    set box [$inst getBBox]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "check_macros: $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "check_macros: $name lies outside the core"
    }
  }
  foreach first $macros {
    foreach second $macros {
      lassign $first name_a ax0 ay0 ax1 ay1
      lassign $second name_b bx0 by0 bx1 by1
      if {$name_a >= $name_b} continue
      if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        error "check_macros: $name_a overlaps $name_b"
      }
    }
  }
  puts "check_macros: [llength $macros] macros placed and legal"
}

# Fail on a supply pin that no supply net reaches
# Until the cells are legal, only the grid itself can be checked for shapes.
# Every strap that is a supply pin is fed by the level above, so parts joined at such pins count as one.
proc check_supplies {{legal 0}} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$term getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        incr open
        if {$open <= 10} {
          puts "check_supplies: [$inst getName]/[[$term getMTerm] getName] is not connected"
        }
      }
    }
  }
  if {$open} {
    error "check_supplies: $open supply pins are not connected"
  }
  foreach net {VDD VSS} {
    if {$legal} {
      check_power_grid -net $net -fed_at_ports
    } else {
      check_power_grid -net $net -fed_at_ports -floorplanning
    }
  }
  puts "check_supplies: every supply pin is connected"
}
