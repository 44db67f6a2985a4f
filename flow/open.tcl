# Open a level for one stage

# Read the kit and the level's macros at the corner of the run
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set corner_libs $::env(SS_LIBS)
if {[info exists ::env(CORNER)]} {
  set corner_libs $::env($::env(CORNER)_LIBS)
}
foreach lib [concat $corner_libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# Start from the netlist or from the stage before
set build $::env(BUILD_DIR)
set stages {1_floorplan 2_scan_swap 3_power 4_global_place 5_scan_stitch 6_detail_place}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "reports"}]
set index [lsearch $stages $stage]
if {$index == 0} {
  read_verilog $build/synth.v
  link_design $::env(LEVEL)
} else {
  set previous [expr {$index > 0 ? [lindex $stages $index-1] : [lindex $stages end]}]
  read_db $build/$previous.odb
}

# Refuse a constraint whose query matches nothing
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query ::open_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::open_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "constraint matches nothing: QUERY $args"
    }
    return $found
  }]
}

# Read the constraints of the mode
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_sdc [expr {$mode eq "shift" ? $::env(SDC_SHIFT) : $::env(SDC_FUNC)}]
foreach query $queries {
  rename $query {}
  rename ::open_$query $query
}

# Set wire values, barred cells and routing layers
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE)
if {$index != 0} {
  set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_LAYER)-$::env(MAX_LAYER)
}
