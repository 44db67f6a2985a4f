# Scan flop swap

source flow/open.tcl
source flow/checks.tcl

set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]

# Replace every plain flop by its scan twin under the same name
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]QNx[0-9]} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  regsub {^DFF([HL])QN(x[0-9])} [[$inst getMaster] getName] {SDF\1\2} twin_name
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan_swap: no master $twin_name"
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable

  # Park the scan input on the flop's own output until the chains are stitched, so that no pin is open
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan"]
    [$scan_flop findITerm QN] connect $output
  }
  [$scan_flop findITerm SI] connect $output
}
puts "scan_swap: [llength $flops] flops swapped for their scan twins"

# Fail on any register left without scan
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[regexp {^(SDF|ICG)} [$master getName]]} continue
  puts "scan_swap: [$inst getName] ([$master getName]) has no scan twin"
  incr plain
}
if {$plain} {
  error "scan_swap: $plain registers cannot take part in scan"
}

check_constraints
check_macros
write_db $build/2_scan_swap.odb
