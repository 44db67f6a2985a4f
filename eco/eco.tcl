# B0 round on a routed A0 level

source flow/open.tcl
source flow/checks.tcl
source flow/boundary.tcl
set block [ord::get_db_block]
set eco $::env(ECO_DIR)
set reports $eco/reports/eco
file mkdir $reports $eco/reports/route
set summary {}

# Time the A0 layout on the extracted wires of each corner
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF_$corner)
}

# Sum up slack and transition, before the round and after it
proc state {label} {
  set lines {}
  foreach corner $::env(CORNERS) {
    lappend lines [format "%s setup WNS %s  %.1f ps" $label $corner [worst_slack -corner $corner -max]]
    lappend lines [format "%s hold WNS %s   %.1f ps" $label $corner [worst_slack -corner $corner -min]]
  }
  with_output_to_variable limits {
    report_check_types -max_slew -violators
  }
  lappend lines "$label slew violators  [llength [regexp -all -inline -line {VIOLATED} $limits]]"
  puts [join $lines "\n"]
  return $lines
}
lappend summary {*}[state A0]
report_check_types -max_slew -violators -digits 1 > $reports/slew_a0.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/hold_a0.rpt

# Note each A0 cell's master and place, and the area of the logic cells
set dbu [$block getDbUnitsPerMicron]
proc logic_area {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    return 0.0
  }
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}
foreach inst [$block getInsts] {
  set a0_master([$inst getName]) [[$inst getMaster] getName]
  set a0_place([$inst getName]) [$inst getLocation]
  set a0_area([$inst getName]) [logic_area $inst]
}

# Keep the clock tree out of repair
set clock_nets {}
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lappend clock_nets [$net getName]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend clock_cells [[$term getInst] getName]
    }
  }
}
set_dont_touch [get_nets $clock_nets]
if {[llength $clock_cells]} {
  set_dont_touch [get_cells [lsort -unique $clock_cells]]
}
puts "eco: [llength $clock_nets] clock nets and [llength [lsort -unique $clock_cells]] of their drivers kept"

# Open the routed rows and the global routes
remove_fillers
global_route -start_incremental

# Repair transition under B0's limit
repair_limits

# Win back setup where the transition repair took it below the margin
# Resizing for slew shrinks some drivers on long paths, and a rerouted net can
# come out longer than its A0 wire.
if {[worst_slack -corner SS -max] < $::env(SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
}

# Repair hold with B0's uncertainty
repair_hold
lappend summary {*}[state repaired]

# Sort the cells into added, resized and untouched
set added {}
set resized {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists a0_master($name)]} {
    lappend added $inst
  } elseif {[[$inst getMaster] getName] ne $a0_master($name)} {
    lappend resized $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst
  }
}

# Legalize the added and resized cells around the locked A0 ones
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set moved {}
foreach inst [concat $resized $locked] {
  if {[$inst getLocation] ne $a0_place([$inst getName])} {
    lappend moved $inst
  }
}
foreach {kind cells} [list added $added resized $resized moved $moved] {
  lappend summary [format "cells %-8s %d" $kind [llength $cells]]
}
puts [join [lrange $summary end-2 end] "\n"]

# Drop the wires of every net whose pins were added, resized or moved
set nets {}
foreach inst [concat $added $resized $moved] {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
lappend summary "nets rerouted  [dict size $nets]"
puts "eco: wires of [dict size $nets] nets dropped"

# Name the registers, macros and ports that each changed cell serves
# Logic is followed forward for a few levels, so a chain of hold buffers or a
# repaired driver is charged to the registers at its end.
proc served {inst} {
  set seen {}
  set front [list $inst]
  set ends {}
  for {set level 0} {$level < 6 && [llength $front]} {incr level} {
    set next {}
    foreach cell $front {
      foreach term [$cell getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        foreach sink [[$term getNet] getITerms] {
          if {[$sink isOutputSignal]} continue
          set other [$sink getInst]
          if {[dict exists $seen [$other getName]]} continue
          dict set seen [$other getName] 1
          set master [$other getMaster]
          if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} {
            lappend ends "[$other getName]/[[$sink getMTerm] getName]"
          } elseif {[dict size $seen] < 200} {
            lappend next $other
          }
        }
        foreach bterm [[$term getNet] getBTerms] {
          lappend ends "port [$bterm getName]"
        }
      }
    }
    set front $next
  }
  return $ends
}
source eco/groups.tcl

# Write each changed cell with its place and the groups that it serves
set out [open $reports/changes.tsv w]
puts $out "kind\tcell\tmaster\tx\ty\tserves"
set tally {}
foreach {kind cells} [list added $added resized $resized moved $moved] {
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set groups [lsort -unique [lmap end [served $inst] {group_of $end}]]
    foreach group [expr {[llength $groups] ? $groups : {{no register}}}] {
      dict update tally $group counts {
        dict incr counts $kind
      }
    }
    set master [[$inst getMaster] getName]
    if {$kind eq "resized"} {
      set master "$a0_master([$inst getName]) -> $master"
    }
    puts $out [format "%s\t%s\t%s\t%.2f\t%.2f\t%s" $kind [$inst getName] $master \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [join $groups ", "]]
  }
}
close $out

# Count the changed cells by the groups that they serve, most first
set rows {}
dict for {group counts} $tally {
  set row [list $group]
  foreach kind {added resized moved} {
    lappend row [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
  }
  lappend rows $row
}
set out [open $reports/where.rpt w]
puts $out [format "%-40s %7s %7s %7s" group added resized moved]
foreach row [lsort -decreasing -command {apply {{a b} {
  expr {[lindex $a 1] + [lindex $a 2] - [lindex $b 1] - [lindex $b 2]}
}}} $rows] {
  puts $out [format "%-40s %7d %7d %7d" {*}$row]
}
close $out

# Compare cell density around the changes in 10 um bins
set bin [expr {10 * $dbu}]
proc bin_of {place} {
  lassign $place x y
  return "[expr {$x / $::bin}],[expr {$y / $::bin}]"
}
foreach name [array names a0_area] {
  set key [bin_of $a0_place($name)]
  if {![info exists a0_density($key)]} {
    set a0_density($key) 0.0
  }
  set a0_density($key) [expr {$a0_density($key) + $a0_area($name)}]
}
foreach inst [$block getInsts] {
  set key [bin_of [$inst getLocation]]
  if {![info exists b0_density($key)]} {
    set b0_density($key) 0.0
  }
  set b0_density($key) [expr {$b0_density($key) + [logic_area $inst]}]
}
set changed_bins {}
foreach inst [concat $added $resized $moved] {
  dict set changed_bins [bin_of [$inst getLocation]] 1
}
set worst_a0 0.0
set worst_b0 0.0
foreach key [dict keys $changed_bins] {
  if {[info exists a0_density($key)]} {
    set worst_a0 [expr {max($worst_a0, $a0_density($key))}]
  }
  set worst_b0 [expr {max($worst_b0, $b0_density($key))}]
}
lappend summary [format "densest changed bin  %.1f%% of its area in cells before, %.1f%% after (%d bins changed)" \
  $worst_a0 $worst_b0 [dict size $changed_bins]]

# Route the changed nets again
global_route -end_incremental -congestion_report_file $eco/reports/route/congestion_eco.rpt
detailed_route -output_drc $eco/reports/route/drc.rpt -droute_end_iter 64 -verbose 1
set markers [finish_route]
puts "eco: $markers router markers left"
check_wiring
set out [open $eco/reports/route/markers.txt w]
puts $out $markers
close $out

puts [join $summary "\n"]
set out [open $reports/summary.rpt w]
puts $out [join $summary "\n"]
close $out
write_db $eco/9_drt.odb
