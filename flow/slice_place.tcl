# Slice repair and detailed placement

source flow/libs.tcl
source flow/read_sdc.tcl
source flow/check_supply.tcl
read_db $::env(DESIGN_DIR)/5_2_stitch.odb
read_constraints $::env(SDC_FILES)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $::env(SLICE_SIGNAL_MIN_LAYER)-$::env(SLICE_MAX_LAYER)

# Buffer the ports and repair slew, capacitance and fanout. Both skip nets
# held by case analysis, so the scan and test enables are freed for this
# step and held again for timing repair.
estimate_parasitics -placement
set held [get_ports {scan_en test_mode}]
unset_case_analysis $held
buffer_ports

# Build the scan enable tree (flow/scan_enable_tree.tcl) ahead of
# repair_design, which would lay the enable's 3,700 loads out as a chain of
# repeaters: leaf buffers on up to 24 loads within 40 um, then up to 8 of
# those within 120 um, then up to 8 within 400 um, and a root beside the
# port's buffer, with a repeater every 120 um on longer connections.
source flow/scan_enable_tree.tcl
scan_enable_tree scan_en {
  {BUFx4_ASAP7_75t_L 24 40}
  {BUFx8_ASAP7_75t_L 8 120}
  {BUFx12_ASAP7_75t_L 8 400}
} BUFx12_ASAP7_75t_L 120 BUFx8_ASAP7_75t_L
repair_design
set_case_analysis 0 $held

# repair setup against the placement estimate
repair_timing -setup -setup_margin 0

# legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose

# Scan flops and repair cells are new instances, so join their supply pins.
global_connect
check_supply place

write_db $::env(DESIGN_DIR)/5_place.odb
