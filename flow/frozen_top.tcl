# Frozen top outline and pins

read_db $::env(FROZEN_DB)
set block [ord::get_db_block]

# Write the die and every signal pin shape as Tcl for the floorplan
set out [open $::env(FROZEN_PINS).new w]
set die [$block getDieArea]
puts $out [list set frozen_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
puts $out "set frozen_pins {}"
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "frozen_top: pin [$bterm getName] has [llength $bpins] shapes, one expected"
  }
  set bpin [lindex $bpins 0]
  set boxes [$bpin getBoxes]
  if {[llength $boxes] != 1} {
    error "frozen_top: pin [$bterm getName] has [llength $boxes] boxes, one expected"
  }
  set box [lindex $boxes 0]
  puts $out [list lappend frozen_pins [list [$bterm getName] [[$box getTechLayer] getName] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bpin getPlacementStatus]]]
  incr count
}
close $out
file rename -force $::env(FROZEN_PINS).new $::env(FROZEN_PINS)
puts "frozen_top: die and $count signal pins of $::env(FROZEN_DB)"
