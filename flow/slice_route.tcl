# Slice routing

source flow/slice_libs.tcl
source flow/read_sdc.tcl
source flow/check_supply.tcl
read_db $::env(DESIGN_DIR)/7_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set reports $::env(DESIGN_DIR)/reports

# signal and clock layers, track derating
set top_layer $::env(SLICE_MAX_LAYER)
set_routing_layers -signal $::env(SLICE_SIGNAL_MIN_LAYER)-$top_layer \
  -clock $::env(SLICE_CLOCK_MIN_LAYER)-$top_layer
set_global_routing_layer_adjustment $::env(SLICE_SIGNAL_MIN_LAYER)-$top_layer $::env(SLICE_LAYER_ADJUSTMENT)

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

# Repair against the global routes, then route the moved cells again. Slew
# and capacitance get a margin, because the long nets of the MBIST fan-out
# come out slower once extracted than their global routes estimate.
# The scan and test enables are freed for repair_design, which skips nets
# held by case analysis.
set enables [get_ports {scan_en test_mode}]
unset_case_analysis $enables
repair_design -slew_margin $::env(SLICE_SLEW_MARGIN_PCT) -cap_margin $::env(SLICE_SLEW_MARGIN_PCT)
set_case_analysis 0 $enables
repair_timing -setup -setup_margin $::env(SLICE_SETUP_MARGIN_PS) -repair_tns 100

# repair hold with the scan enable free, as at the clock tree stage
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(SLICE_HOLD_MARGIN_PS) -setup_margin $::env(SLICE_SETUP_MARGIN_PS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_congestion_repair.rpt
check_placement -verbose
global_connect
check_supply route
estimate_parasitics -global_routing
set after [slack_line "route: repaired"]
puts $after

# Repair hold once more on the new routes
# The moved cells and their new routes can undo part of the first round.
# A round ending under half the margin gets another, since detailed
# routing took 4 ps more of it: with the clock tree laid by script the
# first round ended at +4.8 ps and sign-off found +0.8 ps at FF.
if {[sta::worst_slack_cmd min] < $::env(SLICE_HOLD_MARGIN_PS) * 0.5e-12} {
  repair_timing -hold -hold_margin $::env(SLICE_HOLD_MARGIN_PS) -setup_margin $::env(SLICE_SETUP_MARGIN_PS)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/8_congestion_repair.rpt
  check_placement -verbose
  global_connect
  check_supply route
  estimate_parasitics -global_routing
  set after [slack_line "route: repaired again"]
  puts $after
}
set_case_analysis 0 [get_ports scan_en]
write_db $::env(DESIGN_DIR)/8_1_grt.odb

# Detailed routing takes most of the stage, so it starts only when setup
# is within reach of the extracted result and hold is met.
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
if {$setup < -$::env(SLICE_ROUTE_SETUP_GATE_PS) || $hold < -$::env(SLICE_ROUTE_HOLD_GATE_PS)} {
  error "route: timing too far from closure for detailed routing ($after)"
}

# The kit defines no antenna rules, so this only records that none apply.
check_antennas -report_file $reports/8_antennas.txt

# detailed route
detailed_route -output_drc $reports/8_route_drc.rpt -output_maze $reports/8_route_maze.log \
  -droute_end_iter $::env(SLICE_DROUTE_END_ITER) -verbose 1

# violations left by the router
set violations 0
if {[file exists $reports/8_route_drc.rpt]} {
  set handle [open $reports/8_route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
}

set handle [open $reports/8_route.txt w]
puts $handle $before
puts $handle $after
puts $handle "route: detailed route violations $violations"
close $handle
puts "route: detailed route violations $violations"

write_db $::env(DESIGN_DIR)/8_route.odb
if {$violations != 0} {
  error "route: $violations violations left after detailed routing"
}
