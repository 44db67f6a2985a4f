# Repairs shared by the routing stages

# Aim hold 5 ps further at macro inputs and, in a partition, at the registers behind its input ports.
# A pin's uncertainty takes the place of its clock's 5 ps, so these endpoints
# are repaired to B0's 10 ps with the same margin on top.
proc aim_boundary_hold {} {
  set block [ord::get_db_block]
  set hold_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[regexp {clk$} [get_property $pin lib_pin_name]]} {
        lappend hold_pins $pin
      }
    }
  }
  if {$::env(HOLD_AT_INPUTS)} {
    set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_name $port}] {clk|scan_en|rst}]
    foreach endpoint [get_fanout -from [get_ports $data_inputs] -endpoints_only] {
      foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $endpoint]] {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
          lappend hold_pins $pin
        }
      }
    }
  }
  set hold_pins [lsort -unique $hold_pins]
  set_clock_uncertainty -hold 10 $hold_pins
  puts "hold: [llength $hold_pins] clock pins aim at 10 ps"
}

# Repair hold, with the delay cells of HOLD_CELLS free for this repair alone
# The platform bars the weak delay cells from every step; for hold they give
# more delay for their area than the buffers that repair otherwise takes.
proc repair_hold {} {
  set cells [expr {[info exists ::env(HOLD_CELLS)] ? $::env(HOLD_CELLS) : ""}]
  if {$cells ne ""} {
    unset_dont_use $cells
  }
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  if {$cells ne ""} {
    set_dont_use $cells
  }
}

# Give every data port a buffer of its own again, and keep it through repair
# Placement repair had turned some into inverters or taken them into logic
# (rb_write and ev1_pattern[3] of the result partition), which sign-off counts
# as a port without a buffer.
proc keep_port_buffers {} {
  set added 0
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [regexp {clk$} [$bterm getName]]} continue
    set terms [$net getITerms]
    set inst [expr {[llength $terms] == 1 ? [[lindex $terms 0] getInst] : ""}]
    if {$inst eq "" || ![regexp {^BUF} [[$inst getMaster] getName]]} {
      set inst [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] \
        -buffer_name port_buffer -net_name port_net]
      set inst [[ord::get_db_block] findInst [get_full_name $inst]]
      incr added
    }
    set_dont_touch [get_cells [$inst getName]]
    incr kept
  }
  puts "boundary: $added port buffers added, $kept kept"
}

# Repair slew and load with the scan enables free
# Held by case analysis, their trees carry no slew for repair, while sign-off
# still times it: the bank's scan enable reached 326 ps at SS behind an INVx1.
proc repair_limits {} {
  set held [get_ports -quiet {scan_en scan_mode}]
  unset_case_analysis $held
  repair_design -slew_margin $::env(SLEW_MARGIN)
  set_case_analysis 0 $held
}
