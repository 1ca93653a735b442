# Slice derates and port budgets

source /opt/signoff/sdc.tcl

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist only at the typical corner, so they carry 10%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

set outside [at_mean_arrival clk]
set period [get_property [get_clocks clk] period]

# Pipe budgets are the top's less the top's port buffer and its wire. The
# top's BUFx2_ASAP7_75t_R takes 41 ps at SS into 5 fF, 43 ps with the late
# derate, and the 5 um to the slice pin adds about 2 ps. Each slice budget is
# therefore the top's plus 45 ps of outside delay.

# resolve port (top: 375 ps in, 333 ps out)
set resolve_inputs [get_ports {resolve_req_valid resolve_req_id[*]}]
set resolve_outputs [get_ports {resolve_req_ready resolve_rsp_*}]
set_input_delay {*}$outside -max 420 $resolve_inputs
set_input_delay {*}$outside -min 0 $resolve_inputs
set_output_delay {*}$outside -max 378 $resolve_outputs
set_output_delay {*}$outside -min 0 $resolve_outputs

# fetch port (top: 333 ps in, 415 ps out)
set fetch_inputs [get_ports {fetch_req_valid fetch_req_drop fetch_req_handle[*]}]
set fetch_outputs [get_ports {fetch_req_ready fetch_rsp_*}]
set_input_delay {*}$outside -max 378 $fetch_inputs
set_input_delay {*}$outside -min 0 $fetch_inputs
set_output_delay {*}$outside -max 460 $fetch_outputs
set_output_delay {*}$outside -min 0 $fetch_outputs

# North ports join a register at the top to a register in the slice, so
# each side gets half the period.
set north_inputs [get_ports {rst_n resolve_enable bcast_* mbist_start mbist_run test_mode scan_in[*]}]
set north_outputs [get_ports {init_done inflight_* mbist_done mbist_fail[*] scan_out[*]}]
set_input_delay {*}$outside -max [expr {0.5 * $period}] $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max [expr {0.5 * $period}] $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# scan_en comes from the top's scan_en port, whose budget is half the period
# in shift, through the top's scan enable tree to the four slices. In shift
# the slice gives it 70% of the period outside: the port's half and a fifth
# for the top's tree. In func and mbist, where it is held low, it has half
# the period, as the other north ports.
if {$period > 2000} {
  set scan_enable_fraction 0.7
} else {
  set scan_enable_fraction 0.5
}
set_input_delay {*}$outside -max [expr {$scan_enable_fraction * $period}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
