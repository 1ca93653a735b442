# Slice power grid

source flow/libs.tcl
source flow/check_supply.tcl
read_db $::env(DESIGN_DIR)/2_floorplan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails, straps and M6 supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at half the pitch of M6. At 5.4 um, the M1 rails beside the SRAM
# test logic at the west edge dropped 8.0 mV (slice_full_3).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macro M4 supply pins to the M5 straps above them
set halo $::env(SLICE_HALO_UM)
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram_256x64} \
  -halo [list $halo $halo $halo $halo] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# check every supply pin
check_supply pdn
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(DESIGN_DIR)/3_pdn.odb
