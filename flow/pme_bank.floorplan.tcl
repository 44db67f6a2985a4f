# Bank outline, SRAMs and pins

# Size the core: two SRAM columns around the logic column, and rows for the utilization
set ram_master [[ord::get_db] findMaster fakeram_256x128]
set ram_width  [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]
set halo   $::env(MACRO_HALO)
set margin $macro_pitch
set blocked [expr {2 * ($ram_width + $halo) * (2 * $ram_height + $macro_pitch + $halo)}]
set free [expr {$cell_area * 100.0 / $::env(CORE_UTILIZATION)}]
if {[info exists ::env(CORE_HEIGHT)]} {
  # Keep the core's height and widen the logic column, since a taller bank no longer fits the top's row
  set core_height $::env(CORE_HEIGHT)
  set core_width [snap_up [expr {max(($free + $blocked) / $core_height, 2 * $ram_width + $::env(LOGIC_COLUMN))}] \
    [expr {4 * $site_width}]]
} else {
  set core_width [snap_up [expr {2 * $ram_width + $::env(LOGIC_COLUMN)}] [expr {4 * $site_width}]]
  set core_height [snap_up [expr {($free + $blocked) / $core_width}] $macro_pitch]
}
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(TRACKS_TCL)

# Stack the four SRAMs in two columns at the south end, pin edges facing the logic column
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend rams [$inst getName]
  }
}
set rams [lsort -dictionary $rams]
if {[llength $rams] != 4} {
  error "floorplan: the bank needs 4 suffix SRAMs, found [llength $rams]"
}
# The pair in a column stands one macro pitch apart: abutted, the router's
# wire to the lowest read pin of the upper SRAM broke M4 spacing to the lower one.
set west_x $margin
set east_x [expr {$margin + $core_width - $ram_width}]
foreach name $rams slot {0 1 2 3} {
  set y [expr {$margin + ($slot % 2) * ($ram_height + $macro_pitch)}]
  if {$slot < 2} {
    place_macro -macro_name $name -location [list $west_x $y] -orientation MY -exact
  } else {
    place_macro -macro_name $name -location [list $east_x $y] -orientation R0 -exact
  }
  [$block findInst $name] setPlacementStatus FIRM
}

# Cap the density of the prefix array north of the SRAMs
# The cap starts on a row and stops short of the core edges, since no end cap may lie under it.
set north_y [expr {$margin + [snap_up [expr {2 * $ram_height + $macro_pitch + $halo}] $row_height]}]
set inset [expr {$margin + 4 * $site_width}]
create_blockage -region [list $inset $north_y [expr {$die_width - $inset}] [expr {$margin + $core_height}]] \
  -max_density $::env(NORTH_DENSITY)

# Put broadcast, register bus, clock and reset north, scan south, and events east above the SRAMs
proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}
set_io_pin_constraint -region top:* -pin_names [port_names {bc_* rb_* core_clk core_rst_n}]
set_io_pin_constraint -region bottom:* -pin_names [port_names scan_*]
set_io_pin_constraint -region right:[expr {$north_y + 2}]-[expr {$margin + $core_height}] \
  -pin_names [port_names ev_*]
place_pins -hor_layers M4 -ver_layers M5

# Cap the logic column beside the upper SRAMs' read pins
cap_read_band $ram_master $west_x $east_x [expr {$margin + $ram_height + $macro_pitch}] $ram_width $halo \
  $::env(READ_BAND_DENSITY) $::env(READ_BAND_BELOW)
