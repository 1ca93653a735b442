# Top global routing and repair

source flow/top_libs.tcl
source flow/read_sdc.tcl
source flow/top_common.tcl
read_db $::env(DESIGN_DIR)/7_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -resistance $::env(TOP_CLOCK_WIRE_RES) -capacitance $::env(TOP_CLOCK_WIRE_CAP)
set_dont_use $::env(FLOW_DONT_USE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(DESIGN_DIR)/reports

# signal and clock layers, track derating
set top_layer $::env(TOP_MAX_LAYER)
set_routing_layers -signal $::env(TOP_SIGNAL_MIN_LAYER)-$top_layer \
  -clock $::env(TOP_CLOCK_MIN_LAYER)-$top_layer
set_global_routing_layer_adjustment $::env(TOP_SIGNAL_MIN_LAYER)-$top_layer $::env(TOP_LAYER_ADJUSTMENT)

# Global routing overflow, from the router's summary line
proc overflow {log} {
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> count]} {
    error "route: no overflow figure in the global router's log"
  }
  return $count
}

proc slack_line {stage} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  return [format "%s: setup %.1f ps, tns %.1f ps, hold %.1f ps" $stage $setup $tns $hold]
}

# global route
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $reports/8_congestion.rpt
set count [overflow [utl::teeStringEnd]]
if {$count != 0} {
  write_db $::env(DESIGN_DIR)/8_1_grt_failed.odb
  error "route: global route overflow $count"
}
estimate_parasitics -global_routing
set before [slack_line "route: global route"]
puts $before

# Repair against the global routes, then route the moved cells again.
# Hold is repaired with the scan enable and test mode held as the mode holds
# them. Freed, the enable's paths to 2,300 SE pins at 833 ps take a
# half-period input budget for setup and none for hold, which no buffer
# meets: in the third run's repair those SE pins stayed the worst hold
# endpoint (-39.6 ps), and the shift path from scan_in[8] was left at
# -22.0 ps. Sign-off holds scan_en constant in every mode, and the SI
# paths are timed with it held.
# A slew margin, as in the slice, since the whole sign-off runs found pins
# over 320 ps at SS on the extracted wires with none over it here.
repair_design -slew_margin $::env(TOP_SLEW_MARGIN_PERCENT)
# No gate cloning, so that repair never copies a clock gate off the tree.
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN_PS) -repair_tns 100 -skip_gate_cloning
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN_PS) -setup_margin $::env(TOP_SETUP_MARGIN_PS) \
  -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT)
# Hold again in shift mode, where the SI paths are timed. With scan_en held
# low they are not: route run 7's sign-off found hold -8.9 ps at FF on 38
# SI pins between neighbouring u_vm_ctrl.slab_data flops, which this
# repair on global routes saw at +15.1 ps or more. Those flops hang on
# different clock gates, whose taps the extraction put up to 77 ps apart,
# so the shift paths get a margin of their own over that 24 ps gap. A
# buffer on an SI pin delays only the shift path. Shift mode differs from
# func only in the periods and the held values, so reading func again
# afterwards restores every func constraint.
read_constraints $::env(SDC_SHIFT_FILES)
set_propagated_clock [all_clocks]
puts [slack_line "route: shift mode"]
repair_timing -hold -hold_margin $::env(TOP_SHIFT_HOLD_MARGIN_PS) -setup_margin $::env(TOP_SETUP_MARGIN_PS) \
  -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT)
puts [slack_line "route: shift mode repaired"]
read_constraints $::env(SDC_FILES)
set_propagated_clock [all_clocks]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
set after [slack_line "route: repaired"]
puts $after

global_connect
write_db $::env(DESIGN_DIR)/8_1_grt.odb
set handle [open $reports/8_1_grt.txt w]
puts $handle $before
puts $handle $after
close $handle
