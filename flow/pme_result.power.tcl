# Result partition grid

# Rails on M1 and M2, upright M5 straps that are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The straps start STRAP_OFFSET into the core, 1.0 um unless set. D0's wider
# outline put a pair at 1.0 um over the west pin edge of the east register
# files, where its M4 via landings stood 24 nm from the wires on their pins.
set strap_offset [expr {[info exists ::env(STRAP_OFFSET)] ? $::env(STRAP_OFFSET) : 1.0}]
add_pdn_stripe -grid core -layer M5 -width $::env(STRAP_WIDTH) -spacing 0.24 -pitch $::env(STRAP_PITCH) \
  -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Reach the SRAM rails on M4 from the straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_128x64} -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}
