# Slice floorplan, D0

source flow/open.tcl
source flow/checks.tcl
check_constraints

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270
set macro_pitch 2.160
set pitch 0.048
proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}
proc snap_down {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}

# Read the outline and the signal pins of the frozen top
# D0 drops into A0's place in the chip, so its die and every pin shape come
# from the routed C0 top rather than from a new pin placement.
set frozen_def $::env(FROZEN_DEF)
set file [open $frozen_def]
set text [read $file]
close $file
if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> die_x die_y]} {
  error "floorplan: no die area in $frozen_def"
}
set die_width [expr {$die_x / double($dbu)}]
set die_height [expr {$die_y / double($dbu)}]
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pin_section]} {
  error "floorplan: no pins in $frozen_def"
}
set frozen_pins {}
foreach entry [lrange [split [string map [list "\n    - " "\x01"] $pin_section] "\x01"] 1 end] {
  if {[regexp {\+ USE (POWER|GROUND)} $entry]} continue
  set name [lindex $entry 0]
  if {![regexp {\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x0 y0 x1 y1]
      || ![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $entry -> status x y]} {
    error "floorplan: pin $name of $frozen_def is not one placed shape"
  }
  lappend frozen_pins [list $name $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] $status]
}
puts [format "floorplan: die %.3f x %.3f um and %d signal pins from %s" $die_width $die_height [llength $frozen_pins] $frozen_def]

# Take the frozen die, with A0's core margin
set margin [expr {4 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(TRACKS_TCL)

# Find the hardened partitions, in the order of the row from west to east
set order {u_bank0 u_bank1 u_result u_bank2 u_bank3}
set partitions {}
set row_width 0.0
set tallest 0.0
foreach name $order {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "floorplan: no hardened partition $name"
  }
  lappend partitions $inst
  set row_width [expr {$row_width + [[$inst getMaster] getWidth] / double($dbu)}]
  set tallest [expr {max($tallest, [[$inst getMaster] getHeight] / double($dbu))}]
}

# Share the die's width between the four channels
# The partitions start on the M5 track pitch, and a channel may not grow past A0's.
set side [snap_up $::env(SIDE_STRIP) $pitch]
set south [snap_up $::env(SOUTH_STRIP) $pitch]
set north [snap_up $::env(NORTH_STRIP) $pitch]
set channel [snap_down [expr {min($::env(CHANNEL), ($die_width - 2 * $side - $row_width) / 4 - $pitch)}] $pitch]
if {$channel < $::env(MIN_CHANNEL)} {
  error [format "floorplan: the row of %.3f um leaves %.3f um channels, under %s" $row_width $channel $::env(MIN_CHANNEL)]
}
if {$south + $tallest + $north > $die_height + 1e-6} {
  error [format "floorplan: a partition of %.3f um does not fit between the strips" $tallest]
}
set x [snap_up [expr {($die_width - $row_width - 4 * $channel) / 2}] $pitch]
puts [format "floorplan: row of %.3f um with %.3f um channels from x = %.3f um" $row_width $channel $x]

# Place the row; the east banks are mirrored so that their event pins face the result partition
foreach inst $partitions slot {0 1 2 3 4} {
  set orientation [expr {$slot > 2 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $south] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set x [snap_down [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + $channel}] $pitch]
}

# Fence the pass-through stages into their strips at the west and east edges for global placement,
# each flop with the gate that alone feeds it, since those gates carry no module name
proc fence {name box} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if {![string match "$name.*" [$inst getName]]} continue
    $group addInst $inst
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL" || [llength [$data getITerms]] != 2} continue
    foreach iterm [$data getITerms] {
      if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
        $group addInst [$iterm getInst]
      }
    }
  }
  puts "floorplan: [llength [$group getInsts]] cells kept in $name"
}
set top [expr {int(($die_height - $margin) * $dbu)}]
set bottom [expr {int($margin * $dbu)}]
fence u_pass_west [list [expr {int($margin * $dbu)}] $bottom [expr {int(($side - $::env(MACRO_HALO)) * $dbu)}] $top]
fence u_pass_east [list [expr {int(($die_width - $side + $::env(MACRO_HALO)) * $dbu)}] $bottom \
  [expr {int(($die_width - $margin) * $dbu)}] $top]

# Put every signal pin where the frozen top has it
foreach pin $frozen_pins {
  lassign $pin name layer x0 y0 x1 y1 status
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "floorplan: the frozen top has a pin $name that D0 lacks"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
  # The database calls DEF's FIXED firm
  $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    error "floorplan: D0 has a pin [$bterm getName] that the frozen top lacks"
  }
}
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_LAYER)-$::env(MAX_LAYER)

# Put taps within reach of every cell and cut the rows in the macro halos
set tap TAPCELL_ASAP7_75t_R
tapcell -distance 20 -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

check_macros

# Report the floorplan
set core [$block getCoreArea]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]

write_db $build/1_floorplan.odb
