# Power grid
set input_db 2_floorplan.odb
source [file join [file dirname [info script]] load.tcl]

# connect supplies of cells, taps and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, M5 stripes over the whole core
# The stripes also cross every SRAM, whose supply pins are M4 bars across its width.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_STRIPE_WIDTH) -spacing $::env(PDN_STRIPE_SPACING) \
  -pitch $::env(PDN_STRIPE_PITCH) -offset $::env(PDN_STRIPE_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Join the SRAM supply bars to the stripes above them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_NAME) -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# check and save
check_power_grid -net VDD
check_power_grid -net VSS
write_db [file join $results 2_pdn.odb]
