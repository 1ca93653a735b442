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
# M7 at half the pitch of M8. At 10.8 um, the M7 strap beside the staging
# buffer carried 2.2 mA over 2.8 um from M8 down to M6 (top_ir_1, run_3).
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 2.0
# M8 and M9 at 10.8 um. At 21.6 um, M8 carried up to 9.5 mA over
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

# Find the middle of the slice and of its lowest pin pair
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set slice [[ord::get_db] findMaster $::env(TOP_SLICE_MASTER)]
set slice_middle [expr {[$slice getWidth] / 2.0 / $dbu}]
set pin_rows {}
foreach mterm [$slice getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pin_rows [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
  }
}
set pin_rows [lsort -real $pin_rows]
set pair_middle [expr {([lindex $pin_rows 0] + [lindex $pin_rows 1]) / 2.0}]

# Join the slices' M6 pins from M7 and M8
# The sign-off drop check draws each slice's current at the middle of every
# M6 pin. With the top's M7 there, the nearest strap lay up to 4.4 um away,
# and the pins alone took 13 to 16 mV of the 23 mV (table_full_4). Over the slices,
# M7 and M8 therefore run at the pins' 5.4 um pitch from each slice's
# origin, with an M7 pair astride the slice's centre line and an M8 pair
# astride each pin pair. An offset places the first strap's centre. The M8
# pair is spaced 1.0 um, the technology LEF's rule for straps of 1 um and
# wider, since at the core's 1.6 um two straps and their gaps need 6.4 um.
set slice_pitch 5.4
define_pdn_grid -name slices -macro -cells $::env(TOP_SLICE_MASTER) -grid_over_boundary
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.48 -pitch $slice_pitch \
  -offset [expr {fmod($slice_middle - (0.544 + 0.48) / 2, $slice_pitch)}]
add_pdn_stripe -grid slices -layer M8 -width 1.6 -spacing 1.0 -pitch $slice_pitch \
  -offset [expr {fmod($pair_middle - (1.6 + 1.0) / 2, $slice_pitch)}]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid slices -layers {M7 M8}
add_pdn_connect -grid slices -layers {M8 M9} -cut_pitch {0.114 0.114}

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
# M5 at 1.08 um and 0.312 um wide over the memories. The core's M5 left the
# middle of each M4 pin about 1 um from a strap, with two V5 cuts a crossing.
add_pdn_stripe -grid memories -layer M5 -width 0.312 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
check_supplies

write_db $::env(DESIGN_DIR)/3_pdn.odb
