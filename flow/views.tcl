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

# No source latency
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

# Slews at the slice pins
# The check arcs that write_timing_model writes are scalars, taken at the
# slew the session gives each input. The clock pin gets the slew of the
# top's tap; setup arcs are taken with the data inputs at their limit and
# hold arcs with them at zero, which is the pessimistic end for each.
# The views carry that limit on every data input, so the top must keep to
# it.
set clk_port [get_ports clk]
set data_ports {}
foreach port [all_inputs] {
  if { $port ne $clk_port && ![string match {V[DS][DS]} [get_full_name $port]] } {
    lappend data_ports $port
  }
}
set_input_transition $::env(VIEW_CLK_SLEW_PS) $clk_port
set setup_slew $::env(VIEW_INPUT_SLEW_LIMIT_PS)

# Worst slack from each data input, by transition
proc port_slacks { ports side } {
  set slacks {}
  foreach port $ports {
    set row {}
    foreach rf {rise fall} {
      set value [get_property $port slack_${side}_$rf]
      lappend row $value
    }
    dict set slacks [get_full_name $port] $row
  }
  return $slacks
}

# OCV derates on the check arcs
# write_timing_model leaves the derates out of every arc, and the top's
# cell derates reach the slice's delay arcs but not its check arcs. Each
# check arc therefore gets the slack that the slice's own derates take
# from its input: the input's worst slack with the slice SDC's derates,
# subtracted from the worst slack without them, both at the arc's slew.
set_input_transition $setup_slew $data_ports
set setup_derated [port_slacks $data_ports max]
set_input_transition 0 $data_ports
set hold_derated [port_slacks $data_ports min]
unset_timing_derate
set hold_plain [port_slacks $data_ports min]
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $slice_dir/${design}_${corner}_hold.lib
set_input_transition $setup_slew $data_ports
set setup_plain [port_slacks $data_ports max]
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $slice_dir/${design}_${corner}_setup.lib

# Write the derate of each input's check arcs, ps, for the merge
set handle [open $slice_dir/${design}_${corner}_derate.txt w]
puts $handle "# port setup_rise setup_fall hold_rise hold_fall"
set count 0
foreach port $data_ports {
  set name [get_full_name $port]
  set row [list $name]
  foreach {plain derated} [list $setup_plain $setup_derated $hold_plain $hold_derated] {
    foreach p [dict get $plain $name] d [dict get $derated $name] {
      if { $p eq "" || $d eq "" || abs($p) > 1e20 || abs($d) > 1e20 } {
        lappend row none
      } else {
        lappend row [format %.3f [expr { $p - $d }]]
      }
    }
  }
  puts $handle [join $row " "]
  incr count
}
close $handle
puts "views: derates of $count inputs in $slice_dir/${design}_${corner}_derate.txt"

# Write the abstract once
if { $::env(VIEW_LEF) == 1 } {
  write_abstract_lef -bloat_occupied_layers $slice_dir/$design.lef
  puts "views: wrote $slice_dir/$design.lef"
}
