# Synthesis of one level

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count $::env(THREADS)

# Read the cells, then the macros
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# Bar cells without a scan twin
set_dont_use $::env(SYNTH_DONT_USE)

# Estimate wires from the kit
read_lef $::env(TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
flow_source $::env(SET_RC_TCL)

# Keep every register of the source under its own name and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the RTL
set rtl_options [list -top $top]
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_SOURCES)

# Read the functional constraints
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Keep the instantiated clock gates, also those held open
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/synth.v
report_results > $out_dir/synth_results.rpt
report_cell_usage > $out_dir/synth_cells.rpt
report_checks -path_count 10 > $out_dir/synth_paths.rpt
report_results
