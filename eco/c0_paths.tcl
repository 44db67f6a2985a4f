# Paths of the changed logic, on the B0 or the C0 top

source flow/open.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(PATHS_SPEF_$corner)
}

# Time the held address into the bridge and the response ports
set address [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" {u_axi.xfer_addr*}] -filter "pin_direction == output"]
set address [lmap pin $address {
  expr {[regexp {xfer_addr\\?\[(0|1|16|17|18|19)\\?\]} [get_full_name $pin]] ? $pin : [continue]}
}]
set bridge_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" {u_bridge.*}] -filter "pin_direction == input"]
set responses [get_ports {axi_bresp* axi_rresp*}]
set out [open $::env(PATHS_OUT) w]
foreach corner $::env(CORNERS) {
  foreach {kind delay} {setup max hold min} {
    set bridge [lindex [find_timing_paths -from $address -to $bridge_inputs -path_delay $delay -corner $corner] 0]
    set ports [lindex [find_timing_paths -to $responses -path_delay $delay -corner $corner] 0]
    foreach {group path} [list "address to bridge" $bridge "to response ports" $ports] {
      if {$path eq ""} {
        puts $out [format "%-18s %-6s %s  no path" $group $kind $corner]
        continue
      }
      puts $out [format "%-18s %-6s %s  %7.1f ps  %s" $group $kind $corner [expr {[get_property $path slack] * 1.0}] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $out
puts [exec cat $::env(PATHS_OUT)]
