# Top timing ECO by threshold voltage swaps on the routed database
#
# The top's repair works on global routes; the extracted wires of the
# detailed routes can leave a few paths short. This stage times the routed
# top on its extracted wires at both corners, with the slice's views, and
# (flow/swap_procs.tcl)
# - for each setup miss at the slow corner, swaps the combinational cells
#   of the path to the next faster flavour (R to L, L to SL) while the
#   paths through each keep the hold margin at the fast corner;
# - for each hold miss at the fast corner, swaps the data path cell nearest
#   the endpoint to the next slower flavour while setup keeps its margin,
#   or else the launch register;
# - for each pin over its slew limit, swaps the net's driver to the next
#   faster flavour.
# Swaps keep every wire, so no routing follows. Shift mode is timed last,
# since a faster cell on a path that an SI pin shares shortens that path
# too. A miss left in either mode is written to the report and the log;
# the database is still written, and sign-off judges it.

source flow/top_libs.tcl
source flow/read_sdc.tcl
source flow/swap_procs.tcl
read_db $::env(DESIGN_DIR)/8_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set reports $::env(DESIGN_DIR)/reports

# The extraction is written out and read back for each corner, as in the
# final stage.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(DESIGN_DIR)/8_swap.spef
read_spef -corner slow $::env(DESIGN_DIR)/8_swap.spef
read_spef -corner fast $::env(DESIGN_DIR)/8_swap.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
set_propagated_clock [all_clocks]

set setup_margin $::env(TOP_SWAP_SETUP_MARGIN_PS)
set hold_margin $::env(TOP_SWAP_HOLD_MARGIN_PS)
set before [slack_line "swap: extracted"]
puts $before
set swaps [swap_setup $setup_margin $hold_margin]
lappend swaps {*}[swap_hold $setup_margin $hold_margin 1]
lappend swaps {*}[swap_slew]
lassign [swap_report $reports/8_swap.txt $before $swaps] after left
set func_setup [sta::worst_slack_cmd max]
set func_hold [sta::worst_slack_cmd min]

# shift mode: hold only, since its periods are long
read_constraints $::env(SDC_SHIFT_FILES)
set_propagated_clock [all_clocks]
set shift [slack_line "swap: shift mode"]
puts $shift
set handle [open $reports/8_swap.txt a]
puts $handle $shift
close $handle
set shift_hold [sta::worst_slack_cmd min]

write_swap_list $::env(DESIGN_DIR)/8_swap_cells.txt
if {$func_setup < 0 || $func_hold < 0 || $shift_hold < 0 || $left} {
  puts "swap: misses left after the swaps ($after; $shift; $left slew pins)"
}
