# Slice outline, partitions and pins

# Find the hardened partitions, in the order of the row from west to east
set order {u_bank0 u_bank1 u_result u_bank2 u_bank3}
set partitions {}
foreach name $order {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "floorplan: no hardened partition $name"
  }
  lappend partitions $inst
}

set pitch 0.048
proc snap_down {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}
set side [snap_up $::env(SIDE_STRIP) $pitch]
set south [snap_up $::env(SOUTH_STRIP) $pitch]
set north [snap_up $::env(NORTH_STRIP) $pitch]
set margin [expr {4 * $row_height}]

# With FROZEN_PINS, the die and every signal pin are those of a routed top
# A later revision drops into the same place in the chip, so the row of its
# partitions, wider or not, takes its width from the channels.
set frozen [info exists ::env(FROZEN_PINS)]
if {$frozen} {
  source $::env(FROZEN_PINS)
  lassign $frozen_die die_x0 die_y0 die_x1 die_y1
  set die_width [expr {($die_x1 - $die_x0) / double($dbu)}]
  set die_height [expr {($die_y1 - $die_y0) / double($dbu)}]
  puts [format "floorplan: die %.3f x %.3f um and %d signal pins from %s" $die_width $die_height \
    [llength $frozen_pins] $::env(FROZEN_PINS)]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
  source $::env(TRACKS_TCL)

  # Share the die's width between the four channels
  # The partitions start on the M5 track pitch, and a channel may not grow past CHANNEL.
  set row_width 0.0
  set tallest 0.0
  foreach inst $partitions {
    set row_width [expr {$row_width + [[$inst getMaster] getWidth] / double($dbu)}]
    set tallest [expr {max($tallest, [[$inst getMaster] getHeight] / double($dbu))}]
  }
  set channel [snap_down [expr {min($::env(CHANNEL), ($die_width - 2 * $side - $row_width) / 4 - $pitch)}] $pitch]
  if {$channel < $::env(MIN_CHANNEL)} {
    error [format "floorplan: the row of %.3f um leaves %.3f um channels, under %s" $row_width $channel $::env(MIN_CHANNEL)]
  }
  if {$south + $tallest + $north > $die_height + 1e-6} {
    error [format "floorplan: a partition of %.3f um does not fit between the strips" $tallest]
  }
  set x [snap_up [expr {($die_width - $row_width - 4 * $channel) / 2}] $pitch]
  puts [format "floorplan: row of %.3f um with %.3f um channels from x = %.3f um" $row_width $channel $x]
  set slots {}
  foreach inst $partitions {
    lappend slots $x
    set x [snap_down [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + $channel}] $pitch]
  }
} else {
  # Derive the die from the partitions, the channels and the strips, on the M5 track pitch
  # Each partition starts on the track pitch, so that the pins of mirrored ones stay on tracks too.
  set channel [snap_down $::env(CHANNEL) $pitch]
  set slots {}
  set x $side
  set tallest 0.0
  foreach inst $partitions {
    set master [$inst getMaster]
    lappend slots $x
    set east_end [expr {$x + [$master getWidth] / double($dbu)}]
    set x [snap_down [expr {$east_end + $channel}] $pitch]
    set tallest [expr {max($tallest, [$master getHeight] / double($dbu))}]
  }
  set die_width [expr {$east_end + $side}]
  set die_height [snap_up [expr {$south + $tallest + $north}] $macro_pitch]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
  source $::env(TRACKS_TCL)
  puts [format "floorplan: die %.3f x %.3f um (%.2f:1)" $die_width $die_height [expr {$die_width / $die_height}]]
}

# Place the row; the east banks are mirrored so that their event pins face the result partition
foreach inst $partitions x $slots slot {0 1 2 3 4} {
  set orientation [expr {$slot > 2 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $south] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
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
if {$frozen} {
  set tech [[ord::get_db] getTech]
  foreach pin $frozen_pins {
    lassign $pin name layer x0 y0 x1 y1 status
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "floorplan: the frozen top has a pin $name that this netlist lacks"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus $status
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
      error "floorplan: this netlist has a pin [$bterm getName] that the frozen top lacks"
    }
  }
} else {
  # Put each bit of the pass-through bus at one height on both edges, so that it crosses the die straight
  set width [llength [get_ports pbi_data*]]
  set bus_pitch [snap_down [expr {($die_height - $south - $north) / $width}] $pitch]
  set bus_y [snap_down [expr {($die_height - ($width - 1) * $bus_pitch) / 2}] $pitch]
  for {set bit 0} {$bit < $width} {incr bit} {
    set y [expr {$bus_y + $bit * $bus_pitch + 0.012}]
    place_pin -pin_name "pbi_data\[$bit\]" -layer M4 -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name "pbo_data\[$bit\]" -layer M4 -location [list $die_width $y] -force_to_die_boundary
  }

  # Put payload, AXI, their clocks and resets north, verdict and scan south, and the bus clock and reset west
  # The bus reset enters beside its clock, since its synchronizer must reach both strips within one pb_clk cycle.
  proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
  }
  set_io_pin_constraint -region top:* -pin_names [port_names {pl_* axi_* core_clk axi_clk core_rst_n axi_rst_n}]
  set_io_pin_constraint -region bottom:* -pin_names [port_names {vd_* scan_*}]
  set_io_pin_constraint -region left:* -pin_names [port_names {pb_clk pb_rst_n}]
  place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
}
