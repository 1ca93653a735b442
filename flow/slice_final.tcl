# Slice fill, final database and parasitics

source flow/slice_libs.tcl
source flow/read_sdc.tcl
source flow/check_supply.tcl
source flow/slice_clock.tcl
read_db $::env(DESIGN_DIR)/$::env(FINAL_SOURCE)
set block [ord::get_db_block]
set reports $::env(DESIGN_DIR)/reports

# Fill every row with plain fillers. Decap cells carry M1 shapes that the
# routed wires were not kept clear of.
filler_placement $::env(SLICE_FILL_CELLS)
check_placement -verbose
global_connect
check_supply final

# The database, DEF and netlist are written before extraction, which drops
# the router's patches.
write_db $::env(DESIGN_DIR)/6_final.odb
write_def $::env(DESIGN_DIR)/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(DESIGN_DIR)/6_final.v

# Extract with the kit's one set of rules, then time both corners on it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(DESIGN_DIR)/6_final.spef
read_spef -corner slow $::env(DESIGN_DIR)/6_final.spef
read_spef -corner fast $::env(DESIGN_DIR)/6_final.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
set_propagated_clock [all_clocks]

set handle [open $reports/9_final.txt w]
foreach line [list \
  [format "setup_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]] \
  [format "tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]] \
  [format "hold_ps %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]] {
  puts $handle $line
  puts "final: $line"
}
report_insertion "final" $handle
report_insertion "final"
close $handle
sta::redirect_file_begin $reports/9_final_paths.txt
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -group_path_count 5 -fields {fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
