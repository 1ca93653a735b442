# Slice global route

source flow/libs.tcl
source flow/read_sdc.tcl
read_db $::env(DESIGN_DIR)/5_place.odb
read_constraints $::env(SDC_FILES)
source $::env(PLATFORM_DIR)/setRC.tcl

# signal layers and track derating
set layers $::env(SLICE_SIGNAL_MIN_LAYER)-$::env(SLICE_MAX_LAYER)
set_routing_layers -signal $layers -clock $layers
set_global_routing_layer_adjustment $layers $::env(SLICE_LAYER_ADJUSTMENT)

# Route with congestion allowed, so that the database and the reports show
# where it overflows, then fail below.
utl::teeStringBegin
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(DESIGN_DIR)/reports/6_congestion.rpt
set log [utl::teeStringEnd]
write_db $::env(DESIGN_DIR)/6_grt.odb

# overflow and timing on the routes
set overflow -1
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow
estimate_parasitics -global_routing
set wns [sta::worst_slack_cmd max]
set handle [open $::env(DESIGN_DIR)/reports/6_grt.txt w]
puts $handle "overflow $overflow"
puts $handle "worst_slack_ps [format %.1f [expr {$wns * 1e12}]]"
puts $handle "tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"
close $handle
sta::redirect_file_begin $::env(DESIGN_DIR)/reports/6_grt_paths.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout} -digits 1
sta::redirect_file_end
puts "grt: overflow $overflow, worst setup slack [format %.1f [expr {$wns * 1e12}]] ps"
if {$overflow != 0} {
  error "grt: overflow $overflow, or no congestion report"
}
