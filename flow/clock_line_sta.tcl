# Clock buffer line timing

# Read the libraries and the extracted line
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
set out $::env(LINE_DIR)
set corner $::env(LINE_CORNER)
set stages $::env(LINE_STAGES)
read_verilog $out/clock_line_routed.v
link_design clock_line
read_spef $out/clock_line.spef

# Clock the line from its port
# Only differences between pins are recorded, so the period and the port
# slew set nothing but the first stage.
create_clock -name line -period 833 [get_ports clk_in]
set_propagated_clock [all_clocks]
set_input_transition $::env(LINE_INPUT_SLEW_PS) [get_ports clk_in]
sta::find_timing 1

# Check that every measured net carries extracted parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [sta::redirect_string_end]
for {set stage 0} {$stage < $stages} {incr stage} {
  if {[string first " stage_$stage/Y" $unannotated] >= 0} {
    error "clock_line: net line_[expr {$stage + 1}] has no extracted parasitics"
  }
}

# Return the arrival in ps at a pin for one edge
proc arrival {name edge} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
  if {$path eq "NULL"} {
    error "clock_line: no arrival at $name"
  }
  return [expr {[$path arrival] * 1e12}]
}

# Read the stage positions
set positions [dict create]
set handle [open $out/stages.txt]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line name x y
  dict set positions $name [list $x $y]
}
close $handle
lassign [dict get $positions stage_1] x_first y_first
lassign [dict get $positions stage_[expr {$stages - 1}]] x_last y_last
set length [expr {abs($x_last - $x_first) + abs($y_last - $y_first)}]

# Write each stage's delays and input slew
set handle [open $out/timing_$corner.txt w]
puts $handle "corner $corner"
puts $handle [format "length_um %.3f" $length]
for {set stage 1} {$stage < $stages - 1} {incr stage} {
  foreach edge {rise fall} {
    set input [arrival stage_$stage/A $edge]
    set output [arrival stage_$stage/Y $edge]
    set next [arrival stage_[expr {$stage + 1}]/A $edge]
    set slew [get_property [get_pins stage_$stage/A] slew_max_$edge]
    puts $handle [format "stage %d %s cell_ps %.2f wire_ps %.2f slew_ps %.2f" \
      $stage $edge [expr {$output - $input}] [expr {$next - $output}] $slew]
  }
}
foreach edge {rise fall} {
  set total [expr {[arrival stage_[expr {$stages - 1}]/A $edge] - [arrival stage_1/A $edge]}]
  set slew [get_property [get_pins stage_[expr {$stages - 1}]/A] slew_max_$edge]
  puts $handle [format "total %s ps %.2f per_100um_ps %.2f last_slew_ps %.2f" \
    $edge $total [expr {100.0 * $total / $length}] $slew]
  puts [format "clock_line: %s %s %.2f ps per 100 um" $corner $edge [expr {100.0 * $total / $length}]]
}
close $handle
