# Top global placement

source flow/libs.tcl
source flow/read_sdc.tcl
read_db $::env(DESIGN_DIR)/4_scan.odb
read_constraints $::env(SDC_FILES)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $::env(TOP_SIGNAL_MIN_LAYER)-$::env(TOP_MAX_LAYER)

# Drop the synthesis buffers, so that repair sizes the trees to the placement.
remove_buffers

# Place the cells around the fixed slices and memories
global_placement -timing_driven -density $::env(TOP_PLACE_DENSITY)

write_db $::env(DESIGN_DIR)/5_1_global_place.odb
