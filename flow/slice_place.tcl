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
