# Floorplan

source flow/open.tcl
source flow/checks.tcl
check_constraints

# Measure the cell area with every flop counted as its scan twin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[regsub {^DFF([HL])QN(x[0-9])} $name {SDF\1\2} twin_name]} {
    set master [[ord::get_db] findMaster $twin_name]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts "floorplan: [format %.1f $cell_area] um2 of standard cells with scan"

# Count the spare groups that the level's share will add
if {[info exists ::env(SPARE_REACH)]} {
  source flow/spare_group.tcl
  set share [expr {[info exists ::env(SPARE_SHARE)] ? $::env(SPARE_SHARE) : 0}]
  set spare_groups [spare_share_groups $block $share]
  set spare_area [expr {$spare_groups * [spare_group_area [spare_masters $block]]}]
  set cell_area [expr {$cell_area + $spare_area}]
  puts [format "floorplan: %d spare groups of %.1f um2 in all, %.1f um2 with them" $spare_groups $spare_area $cell_area]
}

# Snap sizes to the rows and to the tracks of the SRAM pins
set site_width  0.054
set row_height  0.270
set macro_pitch 2.160
proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# Cap the density of the logic column beside the upper SRAMs' read pins
# The read data of the upper pair turn south there, through the column, past
# the cells of the band. The band starts on a row and stays clear of the end
# caps at the halos.
proc cap_read_band {master west_x east_x upper_y width halo density below} {
  global dbu margin row_height site_width
  set read_top 0
  foreach mterm [$master getMTerms] {
    if {![string match "rd_out*" [$mterm getName]]} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set read_top [expr {max($read_top, [$box yMax] / double($dbu))}]
      }
    }
  }
  set band_bottom [expr {$margin + [snap_up [expr {$upper_y - $margin - $below}] $row_height]}]
  set band_top [expr {$upper_y + $read_top}]
  set band_west [expr {$west_x + $width + $halo + 4 * $site_width}]
  set band_east [expr {$east_x - $halo - 4 * $site_width}]
  create_blockage -region [list $band_west $band_bottom $band_east $band_top] -max_density $density
  puts [format "floorplan: column capped at %s%% from %.2f to %.2f um" $density $band_bottom $band_top]
}

# Place the level's outline, macros, blockages and pins
source flow/$::env(LEVEL).floorplan.tcl
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_LAYER)-$::env(MAX_LAYER)

# Put taps within reach of every cell and cut the rows in the macro halos
set tap TAPCELL_ASAP7_75t_R
tapcell -distance 20 -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

check_macros

# Report the floorplan
set core [$block getCoreArea]
set die [$block getDieArea]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]

write_db $build/1_floorplan.odb
