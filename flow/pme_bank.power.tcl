# Bank grid

# Rails on M1 and M2, upright M5 straps that are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(STRAP_WIDTH) -spacing 0.24 -pitch $::env(STRAP_PITCH) -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Reach the SRAM rails on M4 from the straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}
