# Global placement

source flow/open.tcl
source flow/checks.tcl
check_constraints

# Place what the level puts by hand
set level_place flow/$::env(LEVEL).place.tcl
if {[file exists $level_place]} {
  source $level_place
}

# Spread the cells for timing and for routes
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Drop the density caps once the cells are spread, since the legalizer takes the taps under them for misplaced
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Drop the placement fences as well, once their cells are in them
# The legalizer keeps every cell of no group out of a fence: at the top it
# moved half of the pass-through port buffers up to 90 um, to the ends of the
# side strips, and their port nets crowded the strips' corners.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# Let the legalizer move the cells put by hand as little as it must
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Add the spare groups where the logic now lies
if {[info exists ::env(SPARE_REACH)]} {
  source flow/spares.tcl
}

# Join the supplies of the cells that placement added
global_connect

check_constraints
check_macros
check_supplies
write_db $build/4_global_place.odb
write_def $build/4_global_place.def
