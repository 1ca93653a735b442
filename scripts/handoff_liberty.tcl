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

# The slice's late views time setup and its early views hold
foreach lib $::env(HANDOFF_LATE_LIBS) {
  read_liberty -max $lib
}
foreach lib $::env(HANDOFF_EARLY_LIBS) {
  read_liberty -min $lib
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

# Write the late model
# Its clock-to-output arcs are the latest arrival at each output.
write_timing_model -library_name ${level}_${corner}_late -cell_name $level $out/${level}_${corner}_late.lib
puts "handoff: wrote $out/${level}_${corner}_late.lib"

# Earliest and latest arrival at each output from each clock
# scripts/handoff_early.py moves each clock-to-output arc of the late
# model by the earliest less the latest arrival from its clock. Paths
# that start at an input port belong to the combinational arcs, which
# keep their values, and are left out.
set inputs {}
foreach port [all_inputs] {
  dict set inputs [get_full_name $port] 1
}
sta::worst_slack_cmd max
file mkdir $out/models
set arrivals $out/models/${level}_${corner}_outputs.txt
set handle [open $arrivals w]
puts $handle "# port clock transition latest earliest, ps"
set count 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  set pin [sta::find_pin $name]
  set found {}
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      foreach side {max min} {
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp "\[\\^v\]$side (\\S+) " [$path tag] -> clock]} {
            continue
          }
          set start [get_full_name [[$path start_path] pin]]
          if {[dict exists $inputs $start]} {
            continue
          }
          set time [expr {[$path arrival] * 1e12}]
          set key [list $clock $rf $side]
          if {![dict exists $found $key] || ($side eq "max" && $time > [dict get $found $key])
              || ($side eq "min" && $time < [dict get $found $key])} {
            dict set found $key $time
          }
        }
        $paths finish
      }
    }
  }
  dict for {key time} $found {
    lassign $key clock rf side
    if {$side ne "max"} {
      continue
    }
    if {![dict exists $found [list $clock $rf min]]} {
      puts "handoff: FAIL $name has no earliest arrival from $clock"
      exit 1
    }
    puts $handle [format "%s %s %s %.3f %.3f" $name $clock $rf $time [dict get $found [list $clock $rf min]]]
    incr count
  }
}
close $handle
if {$count == 0} {
  puts "handoff: FAIL no arrival at any output"
  exit 1
}
puts "handoff: $count arrivals in $arrivals"
