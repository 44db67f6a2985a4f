# Spare cells

source flow/spare_group.tcl
source flow/trace.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set masters [spare_masters $block]
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set die [$block getDieArea]
puts "spares: [join [lmap {kind master} $masters {string cat $kind " " [$master getName]}] {, }]"

# Sort the placed standard cells into the logic that a fix can reach and the pass-through strips
# The pass-through strips along the west and east edges have no logic to
# change, so they get SPARE_TOKEN_GROUPS groups each and no reach rule.
set strip [expr {[info exists ::env(SPARE_TOKEN_STRIP)] ? int($::env(SPARE_TOKEN_STRIP) * $dbu) : 0}]
set logic {}
set west {}
set east {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  lassign [$inst getLocation] x y
  set x [expr {$x + [$master getWidth] / 2}]
  set y [expr {$y + [$master getHeight] / 2}]
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    lappend flops [list $x $y $inst]
  }
  if {$strip && $x < [$die xMin] + $strip} {
    lappend west [list $x $y $inst]
  } elseif {$strip && $x > [$die xMax] - $strip} {
    lappend east [list $x $y $inst]
  } else {
    lappend logic [list $x $y $inst]
  }
}

# Choose places for a number of groups among cells
# The cells are cut into as many slices along the longer side, and each group
# goes on the cell nearest its slice's centre, so it lies in standard-cell area.
proc group_places {cells count} {
  if {$count < 1 || ![llength $cells]} {
    return {}
  }
  set xs [lmap cell $cells {lindex $cell 0}]
  set ys [lmap cell $cells {lindex $cell 1}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x > $span_y ? 0 : 1}]
  set sorted [lsort -integer -index $axis [lsort -integer -index [expr {1 - $axis}] $cells]]
  set places {}
  set total [llength $sorted]
  for {set slice 0} {$slice < $count} {incr slice} {
    set part [lrange $sorted [expr {$slice * $total / $count}] [expr {($slice + 1) * $total / $count - 1}]]
    if {![llength $part]} continue
    set cx 0.0
    set cy 0.0
    foreach cell $part {
      set cx [expr {$cx + [lindex $cell 0]}]
      set cy [expr {$cy + [lindex $cell 1]}]
    }
    set cx [expr {$cx / [llength $part]}]
    set cy [expr {$cy / [llength $part]}]
    set best ""
    set best_distance 0
    foreach cell $part {
      set distance [expr {abs([lindex $cell 0] - $cx) + abs([lindex $cell 1] - $cy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $cell
        set best_distance $distance
      }
    }
    lappend places [lrange $best 0 1]
  }
  return $places
}

# Bin the logic so that a group near a bin's centre is within reach of all of it
set side [expr {int($reach * sqrt(2.0))}]
set bins {}
foreach cell $logic {
  lassign $cell x y
  dict lappend bins "[expr {$x / $side}],[expr {$y / $side}]" $cell
}

# Give every bin with logic a group, and share the rest of the level's share by its cells
set share [expr {[info exists ::env(SPARE_SHARE)] ? $::env(SPARE_SHARE) : 0}]
set wanted [spare_share_groups $block $share]
set counts {}
dict for {key cells} $bins {
  dict set counts $key 1
}
set extra [expr {$wanted - [dict size $bins]}]
if {$extra > 0} {
  set remainders {}
  set given 0
  dict for {key cells} $bins {
    set exact [expr {double($extra) * [llength $cells] / [llength $logic]}]
    dict incr counts $key [expr {int($exact)}]
    incr given [expr {int($exact)}]
    lappend remainders [list $key [expr {$exact - int($exact)}]]
  }
  foreach entry [lrange [lsort -real -decreasing -index 1 [lsort -index 0 $remainders]] 0 [expr {$extra - $given - 1}]] {
    dict incr counts [lindex $entry 0]
  }
}
set places {}
foreach key [lsort [dict keys $bins]] {
  lappend places {*}[group_places [dict get $bins $key] [dict get $counts $key]]
}
puts "spares: [dict size $bins] bins of [expr {$side / double($dbu)}] um with logic, $wanted groups by a share of $share"

# Add a group at the farthest cell out of reach until every logic cell has one within reach
set distances {}
foreach cell $logic {
  set best -1
  foreach place $places {
    set distance [expr {hypot([lindex $place 0] - [lindex $cell 0], [lindex $place 1] - [lindex $cell 1])}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  lappend distances $best
}
set added 0
while {[llength $logic]} {
  set farthest [lindex [lsort -real -decreasing -indices $distances] 0]
  if {[lindex $distances $farthest] <= $reach} break
  set place [lrange [lindex $logic $farthest] 0 1]
  lappend places $place
  incr added
  set distances [lmap cell $logic distance $distances {
    expr {min($distance, hypot([lindex $place 0] - [lindex $cell 0], [lindex $place 1] - [lindex $cell 1]))}
  }]
}
puts [format "spares: %d groups added for cells out of reach, farthest cell now %.1f um from a group" $added \
  [expr {[tcl::mathfunc::max 0 {*}$distances] / double($dbu)}]]

# Put at least SPARE_NEAR_GROUPS groups within reach of the named logic
if {[info exists ::env(SPARE_NEAR)]} {
  set near {}
  foreach cell $logic {
    foreach pattern $::env(SPARE_NEAR) {
      if {[string match $pattern [[lindex $cell 2] getName]]} {
        lappend near $cell
        break
      }
    }
  }
  set within 0
  foreach place $places {
    foreach cell $near {
      if {hypot([lindex $place 0] - [lindex $cell 0], [lindex $place 1] - [lindex $cell 1]) <= $reach} {
        incr within
        break
      }
    }
  }
  set missing [expr {$::env(SPARE_NEAR_GROUPS) - $within}]
  if {$missing > 0} {
    lappend places {*}[group_places $near $missing]
  }
  puts "spares: [llength $near] cells of $::env(SPARE_NEAR), $within groups within reach before, [expr {max($missing, 0)}] added"
}

# Give each pass-through strip its token groups
set token [expr {[info exists ::env(SPARE_TOKEN_GROUPS)] ? $::env(SPARE_TOKEN_GROUPS) : 0}]
lappend places {*}[group_places $west $token] {*}[group_places $east $token]

# Find the clock port of the flop nearest each place
proc nearest_clock {flops x y} {
  set best ""
  set best_distance 0
  foreach flop $flops {
    set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set port [driving_port [[[lindex $flop 2] findITerm CLK] getNet]]
      if {$port eq ""} continue
      set best $port
      set best_distance $distance
    }
  }
  return $best
}

# Take each group's flop onto the clock of the flop nearest it
set clocks [lmap place $places {nearest_clock $flops {*}$place}]

# Add a group where a flop outside the strips has no spare flop of its own clock within reach
# A fix that adds state needs a spare flop on the clock of the logic it
# changes. At the D0 top the flops nearest the AXI4-Lite slave's groups were
# the bridge's, on core_clk, and no spare flop of the slave's clock was near.
set by_clock {}
foreach flop $flops {
  lassign $flop x y inst
  if {$strip && ($x < [$die xMin] + $strip || $x > [$die xMax] - $strip)} continue
  set port [driving_port [[$inst findITerm CLK] getNet]]
  if {$port ne ""} {
    dict lappend by_clock $port [list $x $y]
  }
}
dict for {port points} $by_clock {
  set distances [lmap point $points {
    set best 1e18
    foreach place $places clock $clocks {
      if {$clock eq $port} {
        set best [expr {min($best, hypot([lindex $place 0] - [lindex $point 0], [lindex $place 1] - [lindex $point 1]))}]
      }
    }
    set best
  }]
  set added 0
  while 1 {
    set farthest [lindex [lsort -real -decreasing -indices $distances] 0]
    if {[lindex $distances $farthest] <= $reach} break
    set place [lindex $points $farthest]
    lappend places $place
    lappend clocks $port
    incr added
    set distances [lmap point $points distance $distances {
      expr {min($distance, hypot([lindex $place 0] - [lindex $point 0], [lindex $place 1] - [lindex $point 1]))}
    }]
  }
  puts "spares: [llength $points] flops on $port, $added groups added for a spare flop of that clock within reach"
}

# Build the groups, inputs on the group's tie cell and the flop on its domain's clock
# Gates and ties are kept from repair. The flop stays free, since the tree
# builder stops at a flop that may not be touched, and its data input on the
# tie keeps it constant, so it feeds nothing but its chain.
set enable [[$block findBTerm scan_en] getNet]
set index 0
set inventory {}
foreach place $places clock $clocks {
  lassign $place x y
  set prefix [format "spare_%03d" $index]
  set tie [odb::dbNet_create $block "${prefix}_tie"]
  foreach {kind pattern count} $spare_kinds {
    set master [dict get $masters $kind]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master "${prefix}_${kind}_$copy"]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      dict incr inventory [$master getName]
      if {$kind eq "tie"} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal]} {
            $term connect $tie
          }
        }
        $inst setDoNotTouch 1
      } elseif {$kind eq "flop"} {
        set output [odb::dbNet_create $block "${prefix}_q"]
        [$inst findITerm QN] connect $output
        [$inst findITerm SI] connect $output
        [$inst findITerm SE] connect $enable
        [$inst findITerm D] connect $tie
        [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
      } else {
        foreach term [$inst getITerms] {
          if {[$term isInputSignal]} {
            $term connect $tie
          }
        }
        $inst setDoNotTouch 1
      }
    }
  }
  incr index
}

# Report the inventory
set area 0.0
set cells 0
dict for {name count} $inventory {
  set master [[ord::get_db] findMaster $name]
  set area [expr {$area + $count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cells $count
}
puts [format "spares: %d groups, %d cells, %.1f um2" $index $cells $area]
dict for {name count} $inventory {
  puts "spares: $count $name"
}
