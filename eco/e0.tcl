# E0 change on the routed D0 top

source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco $::env(ECO_DIR)
set reports $eco/reports/eco
set work $eco/map
file mkdir $reports $eco/reports/route $work
set summary {}

# Time the D0 layout on the extracted wires of each corner
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF_$corner)
}

proc state {label} {
  set lines {}
  foreach corner $::env(CORNERS) {
    lappend lines [format "%s setup WNS %s  %.1f ps" $label $corner [worst_slack -corner $corner -max]]
    lappend lines [format "%s hold WNS %s   %.1f ps" $label $corner [worst_slack -corner $corner -min]]
  }
  puts [join $lines "\n"]
  return $lines
}
lappend summary {*}[state D0]

# Note each D0 cell's master and place
set out [open $reports/base.tsv w]
foreach inst [$block getInsts] {
  set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set d0_place([$inst getName]) $place
  puts $out [join [list [$inst getName] {*}$place] \t]
}
close $out
puts "e0: [array size d0_place] cells in the D0 top, fill included"

# Write the netlist for the mapper, without fill and taps
proc write_netlist {out} {
  global block dbu
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} continue
    lassign [$inst getLocation] x y
    puts $out [join [list cell [$inst getName] [$master getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]] \t]
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$term getNet]
      puts $out [join [list pin [$inst getName] [[$term getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]] \t]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    puts $out [join [list port [$bterm getName] [string tolower [$bterm getIoType]] [$net getName]] \t]
  }
}
set out [open $work/layout.tsv w]
write_netlist $out

# Give the mapper each driven net's setup slack at SS, so that it can keep load off D0's tight paths
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set pin [get_pins -quiet [$term getName]]
    if {[llength $pin]} {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < 1e29} {
        puts $out [join [list slack [$net getName] [format %.1f $slack]] \t]
      }
    }
  }
}
close $out

# Map E0's logic onto the spares
# The mapper prints its own reason when the logic does not fit, so the stage
# only stops here.
set mapper [list python3 eco/e0_map.py --layout $work/layout.tsv --target $::env(E0_NETLIST) \
  --libs {*}$::env(SS_LIBS) --blocks {*}$::env(E0_BLOCK_LIBS) --reach $::env(E0_REACH) \
  --slew $::env(E0_TABLE_SLEW) --rc $::env(SET_RC_TCL) --tap-slack $::env(E0_TAP_SLACK) --shield-reach $::env(E0_SHIELD_REACH) --slow $eco/slow_nets.txt \
  --remap $::env(E0_REMAP) --work $work --plan $eco/plan.tsv]
if {[info exists ::env(E0_WITHOUT)] && [llength $::env(E0_WITHOUT)]} {
  lappend mapper --without {*}$::env(E0_WITHOUT)
}
if {[catch {exec {*}$mapper >@ stdout 2>@ stderr}]} {
  exit 1
}

# Open the global routes for the changed nets
global_route -start_incremental

# Read the plan
set changed {}
set used {}
set in [open $eco/plan.tsv]
while {[gets $in line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    flop - gate {
      lappend used [lindex $fields 1]
    }
    net {
      set net [odb::dbNet_create $block [lindex $fields 1]]
      dict set changed [$net getName] $net
    }
    tap {
      set net [$block findNet [lindex $fields 1]]
      dict set changed [$net getName] $net
    }
    connect {
      lappend connections [lrange $fields 1 3]
    }
  }
}
close $in

# Move each pin from its tie or old net to the new one
# A spare gate is dont_touch, and a pin of such a cell cannot be disconnected
# (ODB-0370), so the flag is cleared for the move and set again.
foreach connection $connections {
  lassign $connection name pin net_name
  set inst [$block findInst $name]
  set term [$inst findITerm $pin]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $term eq "NULL" || $net eq "NULL"} {
    error "e0: the plan names $name/$pin or $net_name, which the layout lacks"
  }
  set old [$term getNet]
  if {$old ne "NULL"} {
    dict set changed [$old getName] $old
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $term disconnect
  }
  $term connect $net
  $inst setDoNotTouch $kept
}
puts "e0: [llength $connections] pins moved on [llength $used] spares, [dict size $changed] nets changed"

# Drop the wires of every changed net
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set out [open $reports/nets.txt w]
puts $out [join [lsort [dict keys $changed]] \n]
close $out

# Confirm that no cell was added, removed, resized or moved
proc base_changes {} {
  global block d0_place
  set found {}
  set kept 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists d0_place($name)]} {
      lappend found "$name added"
    } elseif {$d0_place($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      lappend found "$name changed"
    } else {
      incr kept
    }
  }
  set removed [expr {[array size d0_place] - $kept - [llength [lsearch -all $found {* changed}]]}]
  if {$removed} {
    lappend found "$removed removed"
  }
  return $found
}
set found [base_changes]
if {[llength $found]} {
  error "e0: the base changed: [join [lrange $found 0 9] {, }]"
}

# Route the changed nets
# The global routes of the changed nets keep to E0_MAX_LAYER and below. Antennas
# are cured with metal alone (E0_ROUTE_OPTIONS), since a repeater would be a new cell.
set_routing_layers -signal $::env(MIN_LAYER)-$::env(E0_MAX_LAYER)
global_route -end_incremental -congestion_report_file $eco/reports/route/congestion_eco.rpt
detailed_route -output_drc $eco/reports/route/drc.rpt -droute_end_iter 64 {*}$::env(E0_ROUTE_OPTIONS) -verbose 1
set in [open $eco/reports/route/drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $in]]
close $in
puts "e0: $markers router markers left"
set out [open $eco/reports/route/markers.txt w]
puts $out $markers
close $out
set found [base_changes]
if {[llength $found]} {
  error "e0: the router changed the base: [join [lrange $found 0 9] {, }]"
}
# Prove the rewired top equal to E0's netlist
set out [open $work/changed.tsv w]
write_netlist $out
close $out
if {[catch {exec python3 eco/e0_prove.py --layout $work/changed.tsv --target $::env(E0_NETLIST) --plan $eco/plan.tsv \
  --libs {*}$::env(SS_LIBS) --blocks {*}$::env(E0_BLOCK_LIBS) >@ stdout 2>@ stderr}]} {
  exit 1
}
lappend summary "spares used     [llength $used]"
lappend summary "nets changed    [dict size $changed]"
lappend summary "router markers  $markers"

puts [join $summary "\n"]
set out [open $reports/summary.rpt w]
puts $out [join $summary "\n"]
close $out
write_db $eco/9_drt.odb

# Check the changed nets' transitions on extracted wires
# Extraction drops the router's patches, so it comes after the database is
# written. A net over the limit is named for the next pass, whose mapper gives
# its signal a stronger driver, a spare buffer or a shorter wire.
set_propagated_clock [all_clocks]
extract_parasitics -allow_connection_faults -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $work/check.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $work/check.spef
}
set slow_list $eco/slow_nets.txt
set too_slow {}
foreach name [dict keys $changed] {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst > $::env(E0_SLEW)} {
    lappend too_slow $name
    puts [format "e0: %s reaches %.1f ps, over %s ps" $name $worst $::env(E0_SLEW)]
  }
}
if {[llength $too_slow]} {
  set out [open $slow_list a]
  puts $out [join $too_slow \n]
  close $out
  file delete $eco/9_drt.odb
  puts "e0: [llength $too_slow] changed nets too slow, named in $slow_list for the next pass"
  exit 3
}
puts "e0: every changed net is under $::env(E0_SLEW) ps on extracted wires"
