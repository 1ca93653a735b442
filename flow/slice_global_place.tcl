# Slice global placement

source flow/libs.tcl
source flow/read_sdc.tcl
read_db $::env(DESIGN_DIR)/4_scan.odb
read_constraints $::env(SDC_FILES)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)

# Drop the synthesis buffers, so that repair sizes the trees to the placement.
remove_buffers

global_placement -timing_driven -routability_driven -density $::env(SLICE_PLACE_DENSITY)

write_db $::env(DESIGN_DIR)/5_1_global_place.odb
