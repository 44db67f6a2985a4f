# Netlist of a stage for the equivalence check

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(BUILD_DIR)/$::env(STAGE).odb
write_verilog $::env(NETLIST)
