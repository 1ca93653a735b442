# Hand-off timing model, one corner

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
puts "handoff: $level timing model at $corner from $::env(HANDOFF_SOURCE)"

# Read the final database
read_db $::env(HANDOFF_SOURCE)

# The kit's Liberty has timing groups on output pins, which are harmless.
# The SRAM views are typical only and serve every corner.
suppress_message STA 1212
suppress_message STA 1140

# Load one corner only
# With several corners in one session, every view gets the slow
# clock-to-output, so each corner runs in a session of its own.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

# Read the constraints without driving cells
# write_timing_model counts the clock port's driving cell into every arc,
# so set_driving_cell is skipped while the SDC is read.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {
  puts "handoff: skipped set_driving_cell $args"
}
foreach sdc $::env(HANDOFF_SDC) {
  read_sdc $sdc
}
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# Time every pin
# Case analysis would drop the held pins' arcs from the model, so it is
# removed and the reader's modes hold those pins.
unset_case_analysis [all_inputs]

# Drop derates and source latency
# The chip applies its own derates to the cell, and the model must not
# carry them twice.
unset_timing_derate
set_clock_latency -source 0 [all_clocks]

# Read the extracted wires and propagate the clocks
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

# Write the model
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
puts "handoff: wrote $out/${level}_$corner.lib"
