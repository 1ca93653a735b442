# Top derates, port budgets and clock crossings

source /opt/signoff/sdc.tcl

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist only at the typical corner, so they carry 10%.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram_32x46 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

set core [at_mean_arrival clk]
set core_period [get_property [get_clocks clk] period]
set register [at_mean_arrival clk_reg]
set register_period [get_property [get_clocks clk_reg] period]

# resolve ports
set resolve_inputs [get_ports -filter "direction == input" resolve*]
set resolve_outputs [get_ports -filter "direction == output" resolve*]
set_input_delay {*}$core -max 375 $resolve_inputs
set_input_delay {*}$core -min 0 $resolve_inputs
set_output_delay {*}$core -max 333 $resolve_outputs
set_output_delay {*}$core -min 0 $resolve_outputs

# fetch ports
set fetch_inputs [get_ports -filter "direction == input" fetch*]
set fetch_outputs [get_ports -filter "direction == output" fetch*]
set_input_delay {*}$core -max 333 $fetch_inputs
set_input_delay {*}$core -min 0 $fetch_inputs
set_output_delay {*}$core -max 415 $fetch_outputs
set_output_delay {*}$core -min 0 $fetch_outputs

# register port, half the clk_reg period outside
set register_inputs [get_ports -filter "direction == input" reg_*]
set register_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$register -max [expr {0.5 * $register_period}] $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max [expr {0.5 * $register_period}] $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# Scan ports take half the period of their chain's clock in shift, the only
# mode in which they carry scan data. Chains 0 to 8 shift on clk and chain 9
# on clk_reg. In func and mbist, scan_en is held low: scan_in[7:0] and
# scan_out[7:0] are gated by it and constant, scan_in[9:8] reach only SI pins
# that the flops then ignore, and scan_out[9:8] show functional registers.
# There the ports keep setup and hold checks with a tenth of the period
# outside, since half the 833 ps period left the path from scan_in[8] to the
# first flop of chain 8 no window between setup at SS and hold at FF (third
# top route: hold -22.0 ps, repairable only by a setup miss).
if {$core_period > 2000} {
  set scan_fraction 0.5
} else {
  set scan_fraction 0.1
}
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core -max [expr {$scan_fraction * $core_period}] $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max [expr {$scan_fraction * $core_period}] $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$register -max [expr {$scan_fraction * $register_period}] [get_ports {scan_in[9]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$register -max [expr {$scan_fraction * $register_period}] [get_ports {scan_out[9]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[9]}]

# The resets assert asynchronously and are released through synchronizers,
# so each keeps a bound of one core period and has no hold check.
set resets [get_ports {rst_n rst_reg_n}]
set_max_delay -ignore_clock_latency -from $resets $core_period
set_false_path -hold -from $resets

# The register port crosses between clk and clk_reg through two-flop
# synchronizers on the request and acknowledge, with address, data and read
# data held stable meanwhile. Each crossing is bounded by one core period,
# well inside the two synchronizer cycles, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk] $core_period
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg] $core_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
