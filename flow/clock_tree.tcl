# Clock tree and repair

source flow/open.tcl
source flow/checks.tcl
source flow/boundary.tcl
set block [ord::get_db_block]

# Estimate clock wires on M5, which has a third of the resistance that the platform assumes
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Take the SRAMs' clock pins off the clock net
# The tree builder would put them on a macro tree of their own, clocked far
# ahead of the registers, and hold repair would then pay for the gap. With
# CTS_KEEP_GATED_MACROS set, a pin behind a clock gate stays on its gate,
# which is a sink of the tree.
proc gated_net {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [regexp {^ICG} [[[$term getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set keep_gated [expr {[info exists ::env(CTS_KEEP_GATED_MACROS)] && $::env(CTS_KEEP_GATED_MACROS)}]
set sram_clock_pins {}
set gated_pins 0
foreach inst [$block getInsts] {
  if {![regexp {^fake} [[$inst getMaster] getName]]} continue
  foreach term [$inst getITerms] {
    if {![regexp {^[rw]?clk$} [[$term getMTerm] getName]]} continue
    if {$keep_gated && [gated_net [$term getNet]]} {
      incr gated_pins
      continue
    }
    lappend sram_clock_pins $term
    $term disconnect
  }
}
puts "clock tree: [llength $sram_clock_pins] SRAM clock pins taken off the tree, $gated_pins left on their gates"

# Give every clock gate the drive for its gated net
# A gate whose one load is a macro's clock pin takes CTS_MACRO_GATE_CELL,
# which is the common gate cell unless set.
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
set macro_gate_master $gate_master
if {[info exists ::env(CTS_MACRO_GATE_CELL)] && $::env(CTS_MACRO_GATE_CELL) ne ""} {
  set macro_gate_master [[ord::get_db] findMaster $::env(CTS_MACRO_GATE_CELL)]
}
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
  set output [$inst findITerm GCLK]
  set loads [lsearch -all -inline -not [[$output getNet] getITerms] $output]
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    $inst swapMaster $macro_gate_master
  } else {
    $inst swapMaster $gate_master
  }
}

# Split a clock gate whose flops spread too far for one cell
# Even the strongest gate left 67 ps at typical on words spread over the array,
# against 60, so gates with the same inputs take the flops in bands of rows,
# as many as the spread needs; one gate of the bank's column band, split in
# two, still left 75 ps over its 60 um half.
proc load_centre {loads} {
  set x 0
  set y 0
  foreach load $loads {
    lassign [[lindex $load 0] getAvgXY] found term_x term_y
    incr x $term_x
    incr y $term_y
  }
  list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
}

set dbu [$block getDbUnitsPerMicron]
set split 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $gate_master} continue
  set net [[$inst findITerm GCLK] getNet]
  set box [$net getTermBBox]
  set parts [expr {int(ceil(double([$box dx] + [$box dy]) / ($::env(CTS_GATE_SPAN) * $dbu)))}]
  if {$parts < 2} continue
  set loads [lsort -integer -index 1 [lmap term [lsearch -all -inline -not [$net getITerms] [$inst findITerm GCLK]] {
    list $term [lindex [$term getAvgXY] 1]
  }]]
  set size [expr {int(ceil(double([llength $loads]) / $parts))}]
  for {set part 1} {$part < $parts} {incr part} {
    set group [lrange $loads [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    if {![llength $group]} break
    set suffix [expr {$part == 1 ? "east" : "part$part"}]
    set twin [odb::dbInst_create $block $gate_master "[$inst getName]_$suffix"]
    set twin_net [odb::dbNet_create $block "[$net getName]_$suffix"]
    $twin_net setSigType [$net getSigType]
    foreach pin {CLK ENA SE} {
      [$twin findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$twin findITerm GCLK] connect $twin_net
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $twin_net
    }
    $twin setLocation {*}[load_centre $group]
    $twin setPlacementStatus PLACED
  }

  # Move the gate itself to the flops it keeps
  $inst setLocation {*}[load_centre [lrange $loads 0 [expr {$size - 1}]]]
  incr split
}
puts "clock tree: $split clock gates split"
global_connect
detailed_placement

# Build the tree on the clock ports alone
# A prefix word's clock gates drive its flops directly, so no net behind a gate gets buffers.
set root_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend root_nets [get_name $source]
  }
}
clock_tree_synthesis -clk_nets [lsort -unique $root_nets] \
  -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_sink_slew $::env(CTS_SINK_SLEW) -max_skew $::env(CTS_MAX_SKEW)

# Hang each SRAM clock pin on a leaf net of the register tree near it
# Of the six nearest leaves, take the one whose registers are clocked nearest
# the mean, since the nearest alone clocked an SRAM 80 ps early.
proc late_arrival {pin} {
  with_output_to_variable text {
    report_arrival -scene [lindex $::env(CORNERS) 0] $pin
  }
  regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late
  return $late
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set mean [mean_clock_arrival core_clk [lindex $::env(CORNERS) 0]]
# With CTS_MACRO_LEAVES_ONLY set, a net that also drives tree buffers is no
# leaf: a D0 bank's SRAM hung on a net that fed 11 leaf buffers and 3 clock
# gates, and the gates' clock pins reached 133 ps of slew.
set leaves_only [expr {[info exists ::env(CTS_MACRO_LEAVES_ONLY)] && $::env(CTS_MACRO_LEAVES_ONLY)}]
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet* [$net getName]]} continue
  set driver ""
  set register ""
  set feeds_tree 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } elseif {[[$term getMTerm] getName] eq "CLK" && [[[$term getInst] getMaster] isSequential]} {
      set register $term
    } elseif {[regexp {^(BUF|INV|CKINV)} [[[$term getInst] getMaster] getName]]} {
      set feeds_tree 1
    }
  }
  if {$driver eq "" || $register eq ""} continue
  if {$leaves_only && $feeds_tree} continue
  if {![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} continue
  set arrival [late_arrival "[[$register getInst] getName]/[[$register getMTerm] getName]"]
  lappend leaves [list $net {*}[[$driver getInst] getLocation] $arrival]
}

# Net at the input of a net's driver, one level up the tree
proc parent_net {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      foreach input [[$term getInst] getITerms] {
        if {[$input isInputSignal]} {
          return [$input getNet]
        }
      }
    }
  }
  return $net
}

# Where the level asks for it, a macro gets a clock buffer of its own, fed
# from higher up the tree: several register files on one leaf, far from its
# driver, had 303 ps of slew, and each level up clocks the macro earlier.
set macro_pins [dict create]
foreach term $sram_clock_pins {
  dict lappend macro_pins [[$term getInst] getName] $term
}
dict for {macro terms} $macro_pins {
  lassign [[lindex $terms 0] getAvgXY] found pin_x pin_y
  set near [lsort -integer -index 0 [lmap leaf $leaves {
    lassign $leaf net x y arrival
    list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net $arrival
  }]]
  set best [lindex [lsort -real -index 0 [lmap leaf [lrange $near 0 5] {
    lassign $leaf distance net arrival
    list [expr {abs($arrival - $mean)}] $net $arrival
  }]] 0]
  lassign $best gap net arrival
  for {set level 0} {$level < $::env(CTS_MACRO_LEVELS)} {incr level} {
    set net [parent_net $net]
  }
  foreach term $terms {
    $term connect $net
  }
  if {$::env(CTS_MACRO_LEVELS) > 0} {
    set pins [lmap term $terms { get_pins "$macro/[[$term getMTerm] getName]" }]
    insert_buffer -buffer_cell $::env(CTS_MACRO_BUFFER) -load_pins $pins \
      -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
      -buffer_name macro_clock_buffer -net_name macro_clock
  }
  puts [format "clock tree: %s on %s, %d levels above a leaf at %.1f ps against a mean of %.1f" \
    $macro [$net getName] $::env(CTS_MACRO_LEVELS) $arrival $mean]
}

# Delay a divided clock's tree to its master's mean arrival
# Paths between the two are timed single cycle, and at the top the AXI tree
# came 270 ps ahead of core_clk's registers, which wait for the partitions,
# so hold repair filled the crossing with buffers and setup failed.
foreach pair $::env(CTS_FOLLOW_CLOCKS) {
  lassign [split $pair :] clock master
  set root [get_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set corner [lindex $::env(CORNERS) 0]
  for {set added 0} {$added < 40} {incr added} {
    estimate_parasitics -placement
    set gap [expr {[mean_clock_arrival $master $corner] - [mean_clock_arrival $clock $corner]}]
    if {$gap < $::env(CTS_FOLLOW_WITHIN)} break
    insert_buffer -buffer_cell $::env(CTS_FOLLOW_BUFFER) -net $root -buffer_name ${clock}_follow -net_name ${clock}_follow
  }
  puts [format "clock tree: %s delayed by %d buffers to %.1f ps from %s" $clock $added $gap $master]
}

# Time the tree and set the port budgets against it
estimate_parasitics -placement
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# Repair setup first, since hold buffers only lengthen paths
keep_port_buffers
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Aim hold further at the boundary
aim_boundary_hold

# Repair hold at both corners, then the slew that the new cells break
repair_hold
repair_limits
detailed_placement
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
check_placement
check_constraints
check_macros
check_supplies 1
write_db $build/7_cts.odb
write_def $build/7_cts.def
