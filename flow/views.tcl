# Slice abstract and timing views

set corner $::env(VIEW_CORNER)
set slice_dir $::env(SLICE_BUILD)
set design encap_slice
puts "views: $design from $::env(VIEW_SOURCE), corner $corner"

# Read the slice database
read_db $::env(VIEW_SOURCE)

# The kit's Liberty has timing groups on output pins, which are harmless.
suppress_message STA 1212

# Load one corner only
# With several corners in one session, every view gets the slow
# clock-to-output, so each corner runs in a session of its own.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# Read the slice constraints without driving cells
# write_timing_model counts the clock port's driving cell into every arc,
# so set_driving_cell is skipped while the slice SDC is read.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell { args } {
  puts "views: skipped set_driving_cell $args"
}
foreach sdc $::env(VIEW_SDC) {
  read_sdc $sdc
}
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# Time every slice pin
# Case analysis in the slice modes would drop the held pins' arcs from
# the model, so it is removed here and the top's modes hold those pins.
unset_case_analysis [all_inputs]

# Drop derates and source latency
# The top applies its own derates to the slice cell, and the model must
# not carry them twice.
unset_timing_derate
set_clock_latency -source 0 [all_clocks]

# Parasitics and clocks for the stage read
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [file rootname $::env(VIEW_SOURCE)].spef
if { [file exists $spef] } {
  puts "views: parasitics from $spef"
  read_spef $spef
} else {
  puts "views: parasitics estimated from placement"
  estimate_parasitics -placement
}
if { $::env(VIEW_CLOCKS) == "propagated" } {
  puts "views: propagated clocks"
  set_propagated_clock [all_clocks]
}

# Write the timing model
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $slice_dir/${design}_$corner.lib
puts "views: wrote $slice_dir/${design}_$corner.lib"

# Write the abstract once
if { $::env(VIEW_LEF) == 1 } {
  write_abstract_lef -bloat_occupied_layers $slice_dir/$design.lef
  puts "views: wrote $slice_dir/$design.lef"
}
