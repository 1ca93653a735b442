# Slice global placement

source flow/libs.tcl
source flow/read_sdc.tcl
read_db $::env(DESIGN_DIR)/4_scan.odb
read_constraints $::env(SDC_FILES)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)

# Drop the synthesis buffers, so that repair sizes the trees to the placement.
remove_buffers

# Limit the density penalty's growth. In the 105.30 um tall outline the
# Nesterov iterations diverged near an overflow of 0.2 (HPWL rose from
# 165 to 450 mm) with no revert, and the slower penalty lets the
# placer's divergence check revert to its best snapshot.
global_placement -timing_driven -routability_driven -density $::env(SLICE_PLACE_DENSITY) -max_phi_coef 1.03

write_db $::env(DESIGN_DIR)/5_1_global_place.odb
