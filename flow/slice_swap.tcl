# Slice timing ECO by threshold voltage swaps on the routed database
#
# The stage times the routed slice on its extracted wires at both corners
# and (flow/swap_procs.tcl)
# - for each path below the setup target at the slow corner, swaps each
#   combinational cell of the data path to the next faster flavour while
#   the paths through it keep the hold margin at the fast corner;
# - for each hold miss at the fast corner, swaps the cells of the data path
#   nearest the endpoint to the next slower flavour (SL to L, L to R) while
#   the path through them keeps its setup margin at the slow corner, and
#   last the launch register itself, since the worst hold paths are scan
#   links with no cell between two registers;
# - for each pin over its slew limit, swaps the net's driver to the next
#   faster flavour (R to L, L to SL).
# It stops with an error if a miss is left.

source flow/slice_libs.tcl
source flow/read_sdc.tcl
source flow/swap_procs.tcl
read_db $::env(DESIGN_DIR)/8_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set reports $::env(DESIGN_DIR)/reports

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(DESIGN_DIR)/8_swap.spef
read_spef -corner slow $::env(DESIGN_DIR)/8_swap.spef
read_spef -corner fast $::env(DESIGN_DIR)/8_swap.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
set_propagated_clock [all_clocks]

set setup_margin $::env(SLICE_SWAP_SETUP_MARGIN_PS)
set hold_margin $::env(SLICE_SWAP_HOLD_MARGIN_PS)
set before [slack_line "swap: extracted"]
puts $before
set swaps [swap_setup $::env(SLICE_SWAP_SETUP_TARGET_PS) $hold_margin]
lappend swaps {*}[swap_hold $setup_margin $hold_margin 1]
lappend swaps {*}[swap_slew]
lassign [swap_report $reports/8_swap.txt $before $swaps] after left
write_swap_list $::env(DESIGN_DIR)/8_swap_cells.txt
if {[sta::worst_slack_cmd min] < 0 || [sta::worst_slack_cmd max] < 0 || $left} {
  error "swap: misses left after the swaps ($after, $left slew pins)"
}
