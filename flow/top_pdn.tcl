# Top power grid

source flow/libs.tcl
source flow/top_common.tcl
read_db $::env(DESIGN_DIR)/2_floorplan.odb

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid up to the M9 pins
define_pdn_grid -name top -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
# M8 and M9 at the pitch of M7. At 21.6 um, M8 carried up to 9.5 mA over
# 10.8 um from each M9 crossing to the M7 straps above the slices, and the
# sign-off drop reached 4.5% at the slices' centres (table_full_3).
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M7 M8}

# Space the upper vias
# pdngen's default arrays break V6 and V8 spacing in the deck, so the
# cut pitch is widened on those two connections.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the slices' M6 pins from M7
define_pdn_grid -name slices -macro -cells $::env(TOP_SLICE_MASTER) -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

# Join the memories' M4 pins from M5
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [$inst isBlock] && $master != $::env(TOP_SLICE_MASTER) && [lsearch $memories $master] < 0 } {
    lappend memories $master
  }
}
set halo $::env(TOP_HALO_UM)
define_pdn_grid -name memories -macro -cells $memories -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
check_supplies

write_db $::env(DESIGN_DIR)/3_pdn.odb
