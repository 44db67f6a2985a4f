# Result partition outline, SRAMs and pins

# Find the rule tables and the counter register files
set tables {}
set counters {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128    { lappend tables [$inst getName] }
    fakeregfile_128x64 { lappend counters [$inst getName] }
  }
}
set tables [lsort -dictionary $tables]
set counters [lsort -dictionary $counters]
if {[llength $tables] != 4 || [llength $counters] != 8} {
  error "floorplan: the result partition needs 4 rule tables and 8 register files"
}

# Size the core: rule tables as the bank's SRAMs, register files at the north end
set table_master [[ord::get_db] findMaster fakeram_256x128]
set table_width  [expr {[$table_master getWidth] / double($dbu)}]
set table_height [expr {[$table_master getHeight] / double($dbu)}]
set counter_master [[ord::get_db] findMaster fakeregfile_128x64]
set counter_width  [expr {[$counter_master getWidth] / double($dbu)}]
set counter_height [expr {[$counter_master getHeight] / double($dbu)}]
set halo   $::env(MACRO_HALO)
set margin $macro_pitch
# The register files stand at the north end, so that a junction of five macro pitches lies
# between them and the rule tables. Cells and wires pass from the logic column to both
# counter channels there; with one macro pitch the column met the middle pair of register
# files through two 2 um necks, and global routing failed at 164% (run 06).
set junction [expr {5 * $macro_pitch}]
set blocked [expr {2 * ($table_width + $halo) * (2 * $table_height + $macro_pitch + $halo) +
  (4 * $counter_width + 4 * $halo) * (2 * $counter_height + $macro_pitch + 2 * $halo)}]
set free [expr {$cell_area * 100.0 / $::env(CORE_UTILIZATION)}]

# The macro stack and the junction set the height, with 2 um or more for the north pins,
# so the utilization sets the width, down to the narrowest logic column.
set least_height [expr {2 * $table_height + $macro_pitch + $junction + 2 * $counter_height + $macro_pitch + 2}]
set core_height [snap_up $least_height $macro_pitch]
set least_width [expr {2 * $table_width + $::env(LOGIC_COLUMN)}]
set core_width [snap_up [expr {max(($free + $blocked) / $core_height, $least_width)}] [expr {4 * $site_width}]]
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(TRACKS_TCL)

# Stack the rule tables in two columns at the south end, pin edges facing the logic column
# Stacked macros stand one macro pitch apart: abutted in the bank, the router's
# wire to the lowest pin of the upper one broke M4 spacing to the lower one.
set west_x $margin
set east_x [expr {$margin + $core_width - $table_width}]
foreach name $tables slot {0 1 2 3} {
  set y [expr {$margin + ($slot % 2) * ($table_height + $macro_pitch)}]
  if {$slot < 2} {
    place_macro -macro_name $name -location [list $west_x $y] -orientation MY -exact
  } else {
    place_macro -macro_name $name -location [list $east_x $y] -orientation R0 -exact
  }
  [$block findInst $name] setPlacementStatus FIRM
}

# Set the register files in two rows of four under the north edge: the outer ones flush with
# the core edges and a back-to-back pair in the middle, so that two pin edges face each
# channel. Banks 0 and 1 count in the west channel and banks 2 and 3 in the east one, on
# the side of their event pins.
set channel [expr {floor(($core_width - 4 * $counter_width) / 2 / $site_width) * $site_width}]
set row_x [list $margin [expr {$margin + $counter_width + $channel}] \
  [expr {$margin + 2 * $counter_width + $channel}] [expr {$margin + $core_width - $counter_width}]]
set row_orientation {MY R0 MY R0}
set junction_y [expr {$margin + 2 * $table_height + $macro_pitch}]
set base_y [expr {$junction_y + $junction}]
# COUNTER_ROW_GAP macro pitches part the two rows, one unless set. Logic
# that serves both channels crosses the middle pair through that gap.
set row_gap [expr {([info exists ::env(COUNTER_ROW_GAP)] ? $::env(COUNTER_ROW_GAP) : 1) * $macro_pitch}]
if {$base_y + 2 * $counter_height + $row_gap > $margin + $core_height + 1e-6} {
  error "floorplan: register file rows $row_gap um apart do not fit under the north edge"
}
foreach name $counters slot {0 1 4 5 2 3 6 7} {
  set y [expr {$base_y + ($slot / 4) * ($counter_height + $row_gap)}]
  place_macro -macro_name $name -location [list [lindex $row_x [expr {$slot % 4}]] $y] \
    -orientation [lindex $row_orientation [expr {$slot % 4}]] -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# Put register bus, descriptor, clock, reset and rs_hold north, verdict and scan south,
# and the events west and east in the junction, at the height of the banks' event pins
proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}
set event_y0 [expr {$junction_y + $halo}]
set event_y1 [expr {$base_y - $halo}]
set_io_pin_constraint -region top:* -pin_names [port_names {rb_* pk_* core_clk core_rst_n rs_hold}]
set_io_pin_constraint -region bottom:* -pin_names [port_names {vd_* scan_*}]
set_io_pin_constraint -region left:$event_y0-$event_y1 -pin_names [port_names {ev0_* ev1_*}]
set_io_pin_constraint -region right:$event_y0-$event_y1 -pin_names [port_names {ev2_* ev3_*}]
place_pins -hor_layers M4 -ver_layers M5

# Cap the logic column beside the upper rule tables' read pins
cap_read_band $table_master $west_x $east_x [expr {$margin + $table_height + $macro_pitch}] $table_width $halo \
  $::env(READ_BAND_DENSITY) $::env(READ_BAND_BELOW)
