# Pass-through flops beside their pins

# Put each pass-through flop in the row of its bus pin, so that the pin-to-flop
# paths stay short. Left to the placer they spread along the strip, and an
# output path of the east stage grew to 500 ps of the 459 ps that pbo_data has.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set core_y0 [$core yMin]

set pass_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^u_pass_(west|east)\.out_data\\?\[(\d+)\\?\]} [$inst getName] -> stage bit]} continue
  if {![[$inst getMaster] isSequential]} continue
  set port [expr {$stage eq "west" ? "pbi_data" : "pbo_data"}]
  set bterm [$block findBTerm "$port\[$bit\]"]
  set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
  set row [expr {($pin_y - $core_y0) / $row_height}]
  set width [[$inst getMaster] getWidth]

  # Take the next column where two pins fall into one row
  set column 0
  while {[info exists used($stage,$row,$column)]} {
    incr column
  }
  set used($stage,$row,$column) 1
  set offset [expr {$column * ($width + 2 * $site_width)}]
  if {$stage eq "west"} {
    set x [expr {$core_x0 + $offset}]
  } else {
    set x [expr {$core_x1 - $width - $offset}]
  }
  set x [expr {$core_x0 + (($x - $core_x0) / $site_width) * $site_width}]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation $x [expr {$core_y0 + $row * $row_height}]
  $inst setPlacementStatus FIRM
  lappend pass_flops $inst
}
puts "place: [llength $pass_flops] pass-through flops put beside their pins"

# Put each pass-through flop's input gate beside it, inward in its row
# Left to the placer, the gates of the bits near a strip's ends gathered in the
# die's corner, and their wires up the strip overflowed its vertical tracks.
set gates 0
foreach inst $pass_flops {
  set stage [expr {[string match "u_pass_west.*" [$inst getName]] ? "west" : "east"}]
  set driver NULL
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [[$driver getMaster] isSequential] || [$driver getPlacementStatus] eq "FIRM"} continue
  lassign [$inst getLocation] x y
  set row [expr {($y - $core_y0) / $row_height}]
  set width [[$driver getMaster] getWidth]
  if {![info exists inner($stage,$row)]} {
    set inner($stage,$row) [expr {$stage eq "west" ? $core_x0 : $core_x1}]
    foreach flop $pass_flops {
      lassign [$flop getLocation] flop_x flop_y
      if {$flop_y != $y || ![string match "u_pass_$stage.*" [$flop getName]]} continue
      if {$stage eq "west"} {
        set inner($stage,$row) [expr {max($inner($stage,$row), $flop_x + [[$flop getMaster] getWidth])}]
      } else {
        set inner($stage,$row) [expr {min($inner($stage,$row), $flop_x)}]
      }
    }
  }
  if {$stage eq "west"} {
    set gate_x [expr {$inner($stage,$row) + 2 * $site_width}]
    set inner($stage,$row) [expr {$gate_x + $width}]
  } else {
    set gate_x [expr {$inner($stage,$row) - 2 * $site_width - $width}]
    set gate_x [expr {$core_x0 + (($gate_x - $core_x0) / $site_width) * $site_width}]
    set inner($stage,$row) $gate_x
  }
  $driver setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $driver setLocation $gate_x $y
  $driver setPlacementStatus FIRM
  incr gates
}
puts "place: $gates pass-through input gates put beside their flops"

# Repeat the pass-through bus in every channel
# Each bit gets one strong buffer in each channel at the height of its pins,
# kept as placed, so that the bus crosses the die in equal segments over the
# partitions. Left to timing repair, the bus got weak buffers with long loads.
set repeater [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set repeater_width [$repeater getWidth]
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set edges [lsort -integer -index 0 $edges]
set channels {}
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  set middle [expr {([lindex $left 1] + [lindex $right 0]) / 2 - $repeater_width / 2}]
  lappend channels [expr {$core_x0 + (($middle - $core_x0) / $site_width) * $site_width}]
}

set repeaters 0
foreach inst $pass_flops {
  if {![regexp {^u_pass_west\.out_data\\?\[(\d+)\\?\]} [$inst getName] -> bit]} continue
  set output [$inst findITerm QN]
  set net [$output getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set y [$inst getLocation]
  set y [lindex $y 1]
  set row [expr {($y - $core_y0) / $row_height}]
  set driver_net $net
  foreach x $channels index {0 1 2 3 4 5 6 7} {
    if {$x eq ""} break
    set buffer [odb::dbInst_create $block $repeater "pass_repeater_${bit}_$index"]
    [$buffer findITerm A] connect $driver_net
    set driver_net [odb::dbNet_create $block "pass_bus_${bit}_$index"]
    [$buffer findITerm Y] connect $driver_net
    $buffer setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
    incr repeaters
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $driver_net
  }
}
puts "place: $repeaters pass-through repeaters in [llength $channels] channels"

# Keep each pass-through stage's reset synchronizer in the middle of its strip,
# so that its reset reaches both ends of the strip within a pb_clk cycle
set middle_pin [[$block findBTerm "pbi_data\[264\]"] getBBox]
set middle_row [expr {([$middle_pin yMin] - $core_y0) / $row_height}]
foreach stage {west east} {
  set column 0
  foreach inst [$block getInsts] {
    if {![string match "u_pass_$stage.u_reset.*" [$inst getName]]} continue
    set width [[$inst getMaster] getWidth]
    set offset [expr {(4 + $column) * ($width + 2 * $site_width)}]
    set x [expr {$stage eq "west" ? $core_x0 + $offset : $core_x1 - $width - $offset}]
    set x [expr {$core_x0 + (($x - $core_x0) / $site_width) * $site_width}]
    $inst setLocation $x [expr {$core_y0 + $middle_row * $row_height}]
    $inst setPlacementStatus FIRM
    incr column
  }
}

# Keep the verdict port's reset synchronizer beside the verdict pins
set vd_pin [$block findBTerm vd_valid]
set vd_x [expr {([[$vd_pin getBBox] xMin] + [[$vd_pin getBBox] xMax]) / 2}]
set column 0
foreach inst [$block getInsts] {
  if {![string match "u_verdict_reset.*" [$inst getName]]} continue
  set x [expr {$core_x0 + (($vd_x - $core_x0) / $site_width + $column * 40) * $site_width}]
  $inst setLocation $x [expr {$core_y0 + 2 * $row_height}]
  $inst setPlacementStatus FIRM
  incr column
}
