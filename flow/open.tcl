# Open a level for one stage

# Read the kit and the level's macros at the corner of the run
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
# A partition's view follows the corner, while the SRAMs have one typical view for all
proc corner_macro_libs {corner} {
  lmap lib $::env(MACRO_LIBS) {
    regsub {_ss\.lib$} $lib "_[string tolower $corner].lib"
  }
}
if {[info exists ::env(CORNERS)]} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib [concat $::env(${corner}_LIBS) [corner_macro_libs $corner]] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
  foreach lib [concat $::env(${corner}_LIBS) [corner_macro_libs $corner]] {
    read_liberty $lib
  }
}

# Start from the netlist or from the stage before
set build $::env(BUILD_DIR)
# Scripts outside the stages read the placed level unless FROM names another database.
set stages {1_floorplan 2_scan_swap 3_power 4_global_place 5_scan_stitch 6_detail_place 7_cts 8_grt 9_drt final}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "reports"}]
set index [lsearch $stages $stage]
if {$index == 0} {
  read_verilog $build/synth.v
  link_design $::env(LEVEL)
} elseif {$index > 0} {
  read_db $build/[lindex $stages $index-1].odb
} else {
  set from [expr {[info exists ::env(FROM)] ? $::env(FROM) : "6_detail_place"}]
  read_db $build/$from.odb
}

# Port budgets follow the tree once it is built
set ::clock_tree_built [expr {$index > [lsearch $stages 7_cts] || ($index < 0 && [info exists ::env(FROM)])}]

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
