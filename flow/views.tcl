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
# top's tap, and the models are written once for each data input slew of
# VIEW_CHECK_SLEWS_PS, from which flow/view_merge.py builds check tables
# indexed by the input's slew.
set clk_port [get_ports clk]
set data_ports {}
foreach port [all_inputs] {
  if { $port ne $clk_port && ![string match {V[DS][DS]} [get_full_name $port]] } {
    lappend data_ports $port
  }
}
set_input_transition $::env(VIEW_CLK_SLEW_PS) $clk_port
set slews $::env(VIEW_CHECK_SLEWS_PS)

# Worst slack from each data input, by check and transition
proc port_slacks { ports } {
  set slacks {}
  foreach port $ports {
    set row {}
    foreach side {max min} {
      foreach rf {rise fall} {
        lappend row [get_property $port slack_${side}_$rf]
      }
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
# subtracted from the worst slack without them, at each slew. The models
# are the same with and without derates, so they are written with them.
foreach slew $slews {
  set_input_transition $slew $data_ports
  set derated($slew) [port_slacks $data_ports]
  write_timing_model -library_name ${design}_$corner -cell_name $design \
    $slice_dir/${design}_${corner}_slew$slew.lib
}
unset_timing_derate
foreach slew $slews {
  set_input_transition $slew $data_ports
  set plain($slew) [port_slacks $data_ports]
}

# Write the derate of each input's check arcs at each slew, ps, for the merge
set handle [open $slice_dir/${design}_${corner}_derate.txt w]
puts $handle "# port slew setup_rise setup_fall hold_rise hold_fall"
set count 0
foreach port $data_ports {
  set name [get_full_name $port]
  foreach slew $slews {
    set row [list $name $slew]
    foreach p [dict get $plain($slew) $name] d [dict get $derated($slew) $name] {
      if { $p eq "" || $d eq "" || abs($p) > 1e20 || abs($d) > 1e20 } {
        lappend row none
      } else {
        lappend row [format %.3f [expr { $p - $d }]]
      }
    }
    puts $handle [join $row " "]
  }
  incr count
}
close $handle
puts "views: derates of $count inputs at [llength $slews] slews in $slice_dir/${design}_${corner}_derate.txt"

# Earliest and latest arrival at each output
# The model's clock-to-output arc is the latest arrival, which is late for
# hold. For the view that decides hold (VIEW_OUTPUT_ARCS = min, the fast
# corner), flow/view_merge.py moves each output's arcs to its earliest
# arrival. The slice has no path from an input to an output, so every
# path at an output starts at a register.
proc output_arrivals { port } {
  set pin [sta::find_pin [get_full_name $port]]
  set result {}
  foreach rf {rise fall} {
    foreach side {max min} {
      set best ""
      foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator $rf $side]
        while { [$paths has_next] } {
          set time [expr { [[$paths next] arrival] * 1e12 }]
          if { $best eq "" || ($side eq "max" && $time > $best) || ($side eq "min" && $time < $best) } {
            set best $time
          }
        }
        $paths finish
      }
      lappend result [expr { $best eq "" ? "none" : [format %.3f $best] }]
    }
  }
  return $result
}
sta::worst_slack_cmd max
set handle [open $slice_dir/${design}_${corner}_outputs.txt w]
puts $handle "# port rise_max rise_min fall_max fall_min, ps"
set count 0
foreach port [all_outputs] {
  puts $handle "[get_full_name $port] [join [output_arrivals $port] { }]"
  incr count
}
close $handle
puts "views: arrivals at $count outputs in $slice_dir/${design}_${corner}_outputs.txt"

# Write the abstract once
if { $::env(VIEW_LEF) == 1 } {
  write_abstract_lef -bloat_occupied_layers $slice_dir/$design.lef
  puts "views: wrote $slice_dir/$design.lef"
}
