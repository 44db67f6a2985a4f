# Scan stitching by location

source flow/open.tcl
source flow/checks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/trace.tcl

# Sort the scan flops by clock, and mark the first stages of reset synchronizers
set by_clock {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
  set clock [driving_port [[$inst findITerm CLK] getNet]]
  dict lappend by_clock $clock $inst
  if {[string match "*rst_n" [driving_port [[$inst findITerm D] getNet]]]} {
    lappend first_stages $inst
  }
}

puts "scan_stitch: [llength $first_stages] first stages of reset synchronizers kept off chain ends"

# Share each clock's flops among its chains
set chains_of {}
foreach chain $::env(SCAN_CHAINS) {
  lassign [split $chain :] clock index
  dict lappend chains_of $clock $index
}
dict for {clock flops} $by_clock {
  if {![dict exists $chains_of $clock]} {
    error "scan_stitch: [llength $flops] flops on '$clock' have no chain"
  }
}

# Share flops out in a serpentine over bands of 20 rows from the south edge, then order each chain
# by nearest neighbour from its scan input
set band [expr {int(5.4 * $dbu)}]
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $entry 3 }
}

# Order a chain's flops by nearest neighbour from a start point, looking in buckets of a grid
proc nearest_order {flops start bucket} {
  set buckets {}
  set place {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    dict set place $inst [list $x $y]
    dict lappend buckets "[expr {$x / $bucket}],[expr {$y / $bucket}]" $inst
  }
  set order {}
  lassign $start x y
  while {[dict size $place]} {
    set best ""
    set best_distance 0
    set column [expr {$x / $bucket}]
    set row [expr {$y / $bucket}]
    for {set ring 0} {$best eq "" || ($ring - 1) * $bucket <= $best_distance} {incr ring} {
      for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
        for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
          if {max(abs($i - $column), abs($j - $row)) != $ring || ![dict exists $buckets "$i,$j"]} continue
          foreach inst [dict get $buckets "$i,$j"] {
            lassign [dict get $place $inst] u v
            set distance [expr {abs($u - $x) + abs($v - $y)}]
            if {$best eq "" || $distance < $best_distance} {
              set best $inst
              set best_distance $distance
            }
          }
        }
      }
    }
    lappend order $best
    lassign [dict get $place $best] x y
    dict unset place $best
    set key "[expr {$x / $bucket}],[expr {$y / $bucket}]"
    set rest [lsearch -all -inline -not -exact [dict get $buckets $key] $best]
    if {[llength $rest]} {
      dict set buckets $key $rest
    } else {
      dict unset buckets $key
    }
  }
  return $order
}

# Remove a constant driver that a scan output no longer needs
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      } else {
        incr loads
      }
    }
    if {$loads} return
    if {$source eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$source getInst]
    set input [lindex [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }] 0]
    set next [expr {$input eq "" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

set summary {}
dict for {clock indices} $chains_of {
  if {![dict exists $by_clock $clock]} {
    error "scan_stitch: no flop on $clock for chains $indices"
  }
  set order [serpentine [dict get $by_clock $clock] $band]
  set count [llength $indices]
  set total [llength $order]
  set position 0
  foreach index [lsort -integer $indices] {
    set start [expr {$position * $total / $count}]
    set end [expr {($position + 1) * $total / $count - 1}]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan_stitch: the level has no scan port $index"
    }
    set pin [lindex [$scan_in getBPins] 0]
    set pin_box [$pin getBBox]
    set pin_xy [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set chain [nearest_order [lrange $order $start $end] $pin_xy $band]

    # Keep a synchronizer's first stage off the end of a chain
    if {[lindex $chain end] in $first_stages && [llength $chain] > 1} {
      set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
    }

    # Thread the chain from scan_in to scan_out
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $in_net
    }
    set previous $in_net
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set old_net [$scan_out getNet]
    $scan_out connect $previous
    remove_dead_drivers $old_net
    incr position
    lappend summary [format "chain %2d  %-10s %6d flops  %s .. %s" $index $clock [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  }
}

set report [open $build/scan_chains.txt w]
puts $report [join $summary "\n"]
close $report
puts [join $summary "\n"]

check_constraints
check_macros
check_supplies
write_db $build/5_scan_stitch.odb
