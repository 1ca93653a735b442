# Top fill, final database and parasitics

source flow/top_libs.tcl
source flow/read_sdc.tcl
source flow/top_common.tcl
source flow/top_clock.tcl
read_db $::env(DESIGN_DIR)/$::env(FINAL_SOURCE)
set block [ord::get_db_block]
set reports $::env(DESIGN_DIR)/reports

# Fill the rest of every row with plain fillers
filler_placement $::env(TOP_FILL_CELLS)
check_placement -verbose
check_supplies

# The database, DEF and netlist are written before extraction, which drops
# the router's patches.
write_db $::env(DESIGN_DIR)/6_final.odb
write_def $::env(DESIGN_DIR)/6_final.def
write_verilog $::env(DESIGN_DIR)/6_final.v

# extract and time both corners on the extracted wires
# The extraction is written out and read back for each corner: with two
# corners defined, the wires extracted in the session were not seen by the
# timer, which then gave the slice pins 221 ps where the SPEF gives 566.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(DESIGN_DIR)/6_final.spef
read_spef -corner slow $::env(DESIGN_DIR)/6_final.spef
read_spef -corner fast $::env(DESIGN_DIR)/6_final.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
set_propagated_clock [all_clocks]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TOP_SLICE_MASTER)} {
    lappend slices $inst
  }
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
set handle [open $reports/9_final.txt w]
foreach line [list \
  [format "setup_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]] \
  [format "tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]] \
  [format "hold_ps %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]] {
  puts $handle $line
  puts "final: $line"
}
report_levels "final" $slices $handle
report_levels "final" $slices
close $handle
sta::redirect_file_begin $reports/9_final_paths.txt
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -group_path_count 5 -fields {fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
