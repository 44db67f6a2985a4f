# C0 change on the routed B0 top

source flow/open.tcl
source flow/checks.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set eco $::env(ECO_DIR)
set reports $eco/reports/eco
file mkdir $reports $eco/reports/route
set summary {}

# Time the B0 layout on the extracted wires of each corner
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
lappend summary {*}[state B0]

# Note each B0 cell's master and place
foreach inst [$block getInsts] {
  set b0_master([$inst getName]) [[$inst getMaster] getName]
  set b0_place([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient]]
}

# Open the global routes for the changed nets
global_route -start_incremental

# Find the held address bits
# Synthesis keeps the registers' names, and each register drives its QN pin.
proc address_net {bit} {
  set flop [$::block findInst "u_axi.xfer_addr\[$bit\]\$_DFFE_PP_"]
  if {$flop eq "NULL"} {
    error "c0: no register u_axi.xfer_addr\[$bit\]"
  }
  return [[$flop findITerm QN] getNet]
}
foreach bit {0 1 16 17 18 19} {
  set address_n($bit) [address_net $bit]
}

# Name the registers that a cell's output reaches through logic
proc registers_reached {inst} {
  set reached {}
  set seen [dict create [$inst getName] 1]
  set front [list $inst]
  while {[llength $front]} {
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
          if {[$master isBlock] || [$master isSequential]} {
            lappend reached [$other getName]
          } else {
            lappend next $other
          }
        }
      }
    }
    set front $next
  }
  return $reached
}

# Note the bridge's loads of the region bits, with their polarity
# The same register outputs also hold the slave's own address and feed the scan
# chain, so only loads whose logic ends at bridge registers move. An inverter,
# buffer or hold buffer that serves both is followed to its own loads.
foreach bit {16 17 18 19} {
  set region_loads($bit) {}
  set kept 0
  set front [list $address_n($bit) 1]
  while {[llength $front]} {
    set front [lassign $front net inverted]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [$inst getMaster]
      set reached [expr {[$master isSequential] ? [list [$inst getName]] : [registers_reached $inst]}]
      set bridge [lsearch -all -inline -glob $reached u_bridge.*]
      if {![llength $bridge]} {
        incr kept
      } elseif {[llength $bridge] == [llength $reached]} {
        lappend region_loads($bit) [list $term $inverted]
      } elseif {[regexp {^(INV|BUF|HB)} [$master getName] kind]} {
        set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
        lappend front [$output getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]
      } else {
        error "c0: [$inst getName] feeds the bridge and other registers from region bit $bit"
      }
    }
  }
  puts "c0: region bit $bit has [llength $region_loads($bit)] loads in the bridge and $kept elsewhere"
}

# Find the response ports' buffers
proc port_buffer_input {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [[$term getInst] findITerm A]
    }
  }
  error "c0: no buffer drives $port"
}

# Add a cell, and a net on its output
# Netlist readers refuse a net with the name of a cell, so the net takes a suffix.
proc add_cell {master name output inputs} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_out]
  [$inst findITerm $output] connect $net
  foreach {pin driver} $inputs {
    [$inst findITerm $pin] connect $driver
  }
  return $net
}

# Decode the response from the held address, as synthesis maps the patched slave
set address17 [add_cell INVx1_ASAP7_75t_R c0_address17 Y [list A $address_n(17)]]
set address18 [add_cell INVx1_ASAP7_75t_R c0_address18 Y [list A $address_n(18)]]
set address19 [add_cell INVx1_ASAP7_75t_R c0_address19 Y [list A $address_n(19)]]
set unused [add_cell AO21x1_ASAP7_75t_R c0_unused_region Y [list A1 $address17 A2 $address18 B $address19]]
set aligned [add_cell AND2x2_ASAP7_75t_R c0_aligned Y [list A $address_n(1) B $address_n(0)]]
set misaligned [add_cell INVx1_ASAP7_75t_R c0_misaligned Y [list A $aligned]]
set error_response [add_cell OR2x2_ASAP7_75t_R c0_error Y [list A $unused B $misaligned]]

# Drive the response ports from the decode in place of their tie cell
# The port buffers are kept from repair, so they are opened for the change alone.
proc drivers {net} {
  lmap term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    [$term getInst] getName
  }
}
set candidates {}
foreach {port net} [list axi_bresp\[0\] $unused axi_rresp\[0\] $unused axi_bresp\[1\] $error_response axi_rresp\[1\] $error_response] {
  set input [port_buffer_input $port]
  set buffer [$input getInst]
  lappend candidates {*}[drivers [$input getNet]]
  $buffer setDoNotTouch 0
  $input disconnect
  $input connect $net
  $buffer setDoNotTouch 1
}

# Force the bridge's region to 0xF on a misaligned access
# The registers drive the complement, so a load of the complement takes the
# complement of the address bit gated with aligned, and a load of the true bit
# takes its inverse.
foreach bit {16 17 18 19} {
  set region(1) [add_cell AND2x2_ASAP7_75t_R c0_region${bit}_n Y [list A $address_n($bit) B $aligned]]
  if {[llength [lsearch -all -index 1 $region_loads($bit) 0]]} {
    set region(0) [add_cell NAND2x1_ASAP7_75t_R c0_region$bit Y [list A $address_n($bit) B $aligned]]
  }
  foreach load $region_loads($bit) {
    lassign $load term inverted
    $term disconnect
    $term connect $region($inverted)
  }
}

# Remove the cells left without a load
# A cell whose every output drives nothing is removed, and its drivers are
# looked at in turn.
set removed {}
set dead_nets {}
while {[llength $candidates]} {
  set inst [$block findInst [lindex $candidates 0]]
  set candidates [lrange $candidates 1 end]
  if {$inst eq "NULL"} continue
  set loaded 0
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} continue
    set net [$term getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      incr loaded
    }
  }
  if {$loaded} continue
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set dead_nets [$net getName] $net
    if {![$term isOutputSignal]} {
      $term disconnect
      lappend candidates {*}[drivers $net]
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}

# Drop the nets that nothing joins any more
foreach net [dict values $dead_nets] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "c0: removed [llength $removed] cells: [join [lmap cell $removed {lindex $cell 0}] {, }]"

# Index the fill cells by row
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend fill($y) [list $x [[$inst getMaster] getWidth] $inst]
}
foreach y [array names fill] {
  set fill($y) [lsort -integer -index 0 $fill($y)]
}

# Find a run of fill cells that takes a cell of this width near a point
proc fill_span {width target_x target_y} {
  set best {}
  set best_cost inf
  foreach y [lsort -integer [array names ::fill]] {
    set row_cost [expr {abs($y - $target_y)}]
    if {$row_cost >= $best_cost} continue
    set cells $::fill($y)
    set count [llength $cells]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $cells $first] x0
      set cost [expr {$row_cost + abs($x0 + $width / 2 - $target_x)}]
      if {$cost >= $best_cost} continue
      set end $x0
      set last $first
      while {$last < $count && $end < $x0 + $width} {
        lassign [lindex $cells $last] x cell_width
        if {$x != $end} break
        set end [expr {$x + $cell_width}]
        incr last
      }
      if {$end >= $x0 + $width} {
        set best [list $y $first $last $x0 $end]
        set best_cost $cost
      }
    }
  }
  return $best
}

# Place each added cell on fill near the pins that it joins
# No B0 cell moves; the fill under the cell is removed, and a gap of one
# site behind it gets a narrow filler.
set added {}
foreach inst [$block getInsts] {
  if {![info exists b0_master([$inst getName])]} {
    lappend added $inst
  }
}
set replaced_fill {}
set new_fill 0
foreach inst $added {
  set xs {}
  set ys {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
      lassign [$other_inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "c0: no placed neighbour for [$inst getName]"
  }
  set target_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set target_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set width [[$inst getMaster] getWidth]
  set span [fill_span $width $target_x $target_y]
  if {![llength $span]} {
    error "c0: no fill free for [$inst getName]"
  }
  lassign $span y first last x0 end
  set orient [[lindex $fill($y) $first 2] getOrient]
  set vt [regsub {^.*_ASAP7_75t_} [[[lindex $fill($y) $first 2] getMaster] getName] {}]
  foreach cell [lrange $fill($y) $first $last-1] {
    set filler [lindex $cell 2]
    lappend replaced_fill [$filler getName]
    odb::dbInst_destroy $filler
  }
  set remaining [lreplace $fill($y) $first $last-1]
  $inst setOrient $orient
  $inst setLocation $x0 $y
  $inst setPlacementStatus PLACED
  set gap [expr {$end - $x0 - $width}]
  if {$gap > 0} {
    set filler [odb::dbInst_create $block [$db findMaster FILLERxp5_ASAP7_75t_$vt] c0_fill_[incr new_fill]]
    $filler setOrient $orient
    $filler setLocation [expr {$x0 + $width}] $y
    $filler setPlacementStatus PLACED
    lappend remaining [list [expr {$x0 + $width}] $gap $filler]
  }
  set fill($y) [lsort -integer -index 0 $remaining]
  puts [format "c0: %s placed at %.3f %.3f, %.1f um from its pins' centre" [$inst getName] \
    [expr {double($x0) / $dbu}] [expr {double($y) / $dbu}] [expr {double(abs($x0 + $width / 2 - $target_x) + abs($y - $target_y)) / $dbu}]]
}
global_connect
check_placement -verbose

# Confirm that no B0 cell moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists b0_place($name)] && $b0_place($name) ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved} {
  error "c0: $moved B0 cells moved"
}

# Drop the wires of every net that an added cell joins
set nets {}
foreach inst $added {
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

# Write the changes
set out [open $reports/changes.tsv w]
puts $out "kind\tcell\tmaster\tx\ty"
foreach inst [$block getInsts] {
  if {[info exists b0_master([$inst getName])]} continue
  lassign [$inst getLocation] x y
  puts $out [format "added\t%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach cell $removed {
  lassign $cell name master
  lassign $b0_place($name) x y
  puts $out [format "removed\t%s\t%s\t%.3f\t%.3f" $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach name $replaced_fill {
  lassign $b0_place($name) x y
  puts $out [format "fill replaced\t%s\t%s\t%.3f\t%.3f" $name $b0_master($name) [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $out
lappend summary "cells added    [llength $added]"
lappend summary "cells removed  [llength $removed]"
lappend summary "cells moved    $moved"
lappend summary "fill replaced  [llength $replaced_fill] (added $new_fill narrow fillers)"
lappend summary "nets rerouted  [dict size $nets]"
lappend summary {*}[state C0-placed]

# Route the changed nets again
global_route -end_incremental -congestion_report_file $eco/reports/route/congestion_eco.rpt
detailed_route -output_drc $eco/reports/route/drc.rpt -droute_end_iter 64 -verbose 1
set markers [finish_route]
puts "c0: $markers router markers left"
check_wiring
set out [open $eco/reports/route/markers.txt w]
puts $out $markers
close $out

puts [join $summary "\n"]
set out [open $reports/summary.rpt w]
puts $out [join $summary "\n"]
close $out
write_db $eco/9_drt.odb
