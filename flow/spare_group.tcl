# Spare group

# Kinds of a group: name, master pattern and count
# The flop is the design's own scan flop, and an AO22 stands in for the 2:1
# mux that the library lacks. The tie cell holds every input of the group.
set spare_kinds {
  flop  {^SDF[HL]x[0-9]+_ASAP7_75t_(R|L|SL)$}   1
  nand2 {^NAND2x[0-9]+_ASAP7_75t_(R|L|SL)$}     2
  nor2  {^NOR2x[0-9]+_ASAP7_75t_(R|L|SL)$}      2
  and2  {^AND2x[0-9]+_ASAP7_75t_(R|L|SL)$}      1
  or2   {^OR2x[0-9]+_ASAP7_75t_(R|L|SL)$}       1
  aoi21 {^AOI21x[0-9]+_ASAP7_75t_(R|L|SL)$}     1
  oai21 {^OAI21x[0-9]+_ASAP7_75t_(R|L|SL)$}     1
  ao22  {^AO22x[0-9]+_ASAP7_75t_(R|L|SL)$}      1
  inv   {^INVx[0-9]+_ASAP7_75t_(R|L|SL)$}       2
  buf   {^BUFx4_ASAP7_75t_(R|L|SL)$}            1
  tie   {^TIELOx1_ASAP7_75t_(R|L|SL)$}          1
}

# Pick each kind's master as the one the netlist uses most
# A plain flop counts as its scan twin, and masters barred from synthesis are
# left out, but for the scan flop. Ties go to the smaller cell, then by name.
proc spare_masters {block} {
  global spare_kinds
  set used {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    regsub {^DFF([HL])QN(x[0-9])} $name {SDF\1\2} name
    dict incr used $name
  }
  set masters {}
  foreach {kind pattern count} $spare_kinds {
    set candidates {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set name [$master getName]
        if {![regexp $pattern $name]} continue
        if {$kind ne "flop" && [spare_barred $name]} continue
        set uses [expr {[dict exists $used $name] ? [dict get $used $name] : 0}]
        lappend candidates [list $uses [expr {[$master getWidth] * [$master getHeight]}] $name $master]
      }
    }
    set ranked [lsort -integer -decreasing -index 0 [lsort -integer -index 1 [lsort -index 2 $candidates]]]
    set best [lindex $ranked 0 3]
    if {$best eq ""} {
      error "spares: no master for the $kind of a spare group"
    }
    dict set masters $kind $best
  }
  return $masters
}

proc spare_barred {name} {
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Area of one group in um2
proc spare_group_area {masters} {
  global spare_kinds
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach {kind pattern count} $spare_kinds {
    set master [dict get $masters $kind]
    set area [expr {$area + $count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

# Cells of one group
proc spare_group_cells {} {
  global spare_kinds
  set cells 0
  foreach {kind pattern count} $spare_kinds {
    incr cells $count
  }
  return $cells
}

# Groups that a share of the level's logic cells asks for
proc spare_share_groups {block share} {
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
  }
  expr {int(ceil($share * $cells / double([spare_group_cells])))}
}
