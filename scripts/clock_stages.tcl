# Clock launch paths stage by stage

proc fail {message} {
  puts "clock_stages: FAIL $message"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    fail "can't read $path"
  }
  return $path
}

if {[catch {
  set mode $::env(FLAT_MODE)
  set corner $::env(FLAT_CORNER)
  set slice $::env(STAGES_SLICE)
  set slice_sram $::env(STAGES_SLICE_SRAM)
  set out_dir $::env(STAGES_DIR)
  set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_SLICE_NETLIST) $::env(FLAT_TOP_NETLIST) \
    $::env(FLAT_TOP_SPEF) $::env(FLAT_SLICE_SPEF) $::env(FLAT_SDC)]
} message]} {
  fail "can't run: $message"
}
puts "clock_stages: $mode at $corner, sinks in $slice and at the top"

# Check every input before the long reads
foreach path $inputs {
  need $path
}

# Load both levels as flat timing does
if {[catch {
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(FLAT_SLICE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design encap_table
  set slices {}
  foreach cell [get_cells -filter "ref_name == encap_slice" *] {
    lappend slices [get_full_name $cell]
  }
  set slices [lsort $slices]
  if {[llength $slices] != 4} {
    fail "expected four slice instances, found [llength $slices]"
  }
  if {$slice ni $slices} {
    fail "no slice instance $slice among $slices"
  }
  puts "clock_stages: linked encap_table with [llength [get_cells -hierarchical *]] instances"
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance $slices {
    read_spef -path $instance $::env(FLAT_SLICE_SPEF)
  }
  puts "clock_stages: parasitics from $::env(FLAT_TOP_SPEF) and $::env(FLAT_SLICE_SPEF)"
  set ::clock_tree_built 1
  foreach sdc $::env(FLAT_SDC) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
} message]} {
  fail "can't run: $message"
}

# Latest path of the clk rising edge at a pin
proc clock_path {pin} {
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} {
    return ""
  }
  set latest ""
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ clk \^ \(clock prop} [$path tag]]} {
        continue
      }
      if {$latest eq "" || [$path arrival] > [$latest arrival]} {
        set latest $path
      }
    }
    $paths finish
  }
  return $latest
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Pins of a clock path from the port to the sink, with arrival and slew
proc path_points {pin} {
  set path [clock_path $pin]
  if {$path eq ""} {
    fail "no clk path to [get_full_name $pin]"
  }
  set points {}
  foreach point [lreverse [$path pins]] {
    set step [clock_path $point]
    if {$step eq ""} {
      fail "no clk arrival at [get_full_name $point] on the path to [get_full_name $pin]"
    }
    set edge [expr {[$step edge] eq "^" ? "rise" : "fall"}]
    set slew [sta::Vertex_slew [lindex [$point vertices] 0] $edge max]
    lappend points [list $point [ps [$step arrival]] [ps $slew]]
  }
  return $points
}

proc arrivals {points} {
  set times {}
  foreach point $points {
    lappend times [lindex $point 1]
  }
  return $times
}

# Leaf loads, capacitance and wire capacitance of the net a driver drives
proc net_load {pin} {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    set net [[$pin term] net]
  } else {
    set net [$pin net]
  }
  if {$net eq "" || $net eq "NULL"} {
    fail "no net on [get_full_name $pin]"
  }
  set count 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [$other is_load]} {
      incr count
    }
  }
  $pins finish
  set scene [sta::cmd_scene]
  return [list $count [expr {[$net capacitance $scene max] * 1e15}] [expr {[$net wire_capacitance $scene max] * 1e15}]]
}

proc pin_instance {pin} {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    return [get_full_name $pin]
  }
  return [get_full_name [$pin instance]]
}

proc pin_cell {pin} {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    return port
  }
  return [get_property [$pin instance] ref_name]
}

# Stages of a path: the port, each cell from input to output, and the sink
# A row holds instance, cell, input pin, output pin, the driver ahead of
# the input, input and output slew, load count, capacitance and wire
# capacitance, wire and cell delay, and the arrival at the output (or at
# the sink pin), then the same three times without the derate.
proc path_stages {points nominal} {
  set rows {}
  set count [llength $points]
  lassign [lindex $points 0] port port_time port_slew
  lassign [net_load $port] fanout load wire_load
  lappend rows [list [pin_instance $port] port - [get_full_name $port] - - $port_slew $fanout $load $wire_load \
    0.0 0.0 $port_time 0.0 0.0 [lindex $nominal 0]]
  set driver $port
  set driver_time $port_time
  set driver_nominal [lindex $nominal 0]
  for {set index 1} {$index < $count} {incr index} {
    lassign [lindex $points $index] input input_time input_slew
    set input_nominal [lindex $nominal $index]
    set wire [expr {$input_time - $driver_time}]
    set wire_nominal [expr {$input_nominal - $driver_nominal}]
    if {$index == $count - 1} {
      lappend rows [list [pin_instance $input] [pin_cell $input] [get_full_name $input] - [get_full_name $driver] \
        $input_slew - 0 0.0 0.0 $wire 0.0 $input_time $wire_nominal 0.0 $input_nominal]
      break
    }
    incr index
    lassign [lindex $points $index] output output_time output_slew
    set output_nominal [lindex $nominal $index]
    if {[$output instance] ne [$input instance]} {
      fail "path steps from [get_full_name $input] to [get_full_name $output] without a cell arc"
    }
    lassign [net_load $output] fanout load wire_load
    lappend rows [list [pin_instance $input] [pin_cell $input] [get_full_name $input] [get_full_name $output] \
      [get_full_name $driver] $input_slew $output_slew $fanout $load $wire_load \
      $wire [expr {$output_time - $input_time}] \
      $output_time $wire_nominal [expr {$output_nominal - $input_nominal}] $output_nominal]
    set driver $output
    set driver_time $output_time
    set driver_nominal $output_nominal
  }
  return $rows
}

if {[catch {

# Find the sinks from every register clock pin and its arrival
sta::worst_slack_cmd max
set registers {}
set top_latest ""
set slice_latest ""
set slice_earliest ""
set top_sram ""
set slice_sram_pin ""
foreach pin [sta::all_registers -clock_pins] {
  set cell [$pin instance]
  set master [get_property $cell ref_name]
  set name [get_full_name $cell]
  if {[string match ICG* $master]} {
    continue
  }
  set path [clock_path $pin]
  if {$path eq ""} {
    continue
  }
  set time [ps [$path arrival]]
  set level [expr {[string match u_slice* $name] ? [lindex [split $name /] 0] : "top"}]
  if {$level ne "top" && $level ne $slice} {
    continue
  }
  set kind [expr {[string match fakeram* $master] ? "sram" : "register"}]
  lappend registers [list $level $kind $pin $time]
  if {$kind eq "sram"} {
    if {$level eq "top" && ($top_sram eq "" || $time > [lindex $top_sram 1])} {
      set top_sram [list $pin $time]
    }
    if {$name eq "$slice/$slice_sram"} {
      set slice_sram_pin [list $pin $time]
    }
    continue
  }
  if {$level eq "top"} {
    if {$top_latest eq "" || $time > [lindex $top_latest 1]} {
      set top_latest [list $pin $time]
    }
  } else {
    if {$slice_latest eq "" || $time > [lindex $slice_latest 1]} {
      set slice_latest [list $pin $time]
    }
    if {$slice_earliest eq "" || $time < [lindex $slice_earliest 1]} {
      set slice_earliest [list $pin $time]
    }
  }
}
set sinks {}
foreach {label found} [list top_register $top_latest slice_latest $slice_latest \
  slice_earliest $slice_earliest slice_sram $slice_sram_pin top_sram $top_sram] {
  if {$found eq ""} {
    fail "no clock pin found for $label"
  }
  lassign $found pin time
  lappend sinks [list $label $pin]
  puts [format "clock_stages: %-14s %s at %.1f ps" $label [get_full_name $pin] $time]
}
puts "clock_stages: [llength $registers] clock pins on clk in $slice and at the top"

# Walk each sink's path with the derates of the constraints
set walked {}
foreach sink $sinks {
  lassign $sink label pin
  dict set walked $label [path_points $pin]
}
set population {}
foreach register $registers {
  lassign $register level kind pin time
  lappend population [list $level $kind [get_full_name $pin] [path_points $pin]]
}

# Check the parasitics of every net on the five paths
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set section 0
foreach line [split $annotation "\n"] {
  if {[regexp {Found \d+ (partially )?unannotated drivers} $line]} {
    set section 1
    continue
  }
  if {$section && [string trim $line] ne ""} {
    dict set unannotated [string trim $line] 1
  }
}
if {!$section} {
  fail "no parasitic annotation report"
}
dict for {label points} $walked {
  foreach point $points {
    set pin [lindex $point 0]
    if {[get_full_name $pin] ne [pin_instance $pin] && ![$pin is_driver]} {
      continue
    }
    if {[dict exists $unannotated [get_full_name $pin]]} {
      fail "no parasitics on [get_full_name $pin], on the path of $label"
    }
  }
}
puts "clock_stages: every driver on the five paths has parasitics"

# Time each slice's clock pin net, from its tap to its first cells
set handle [open $out_dir/slice_pins.txt w]
puts $handle [join {slice pin kind arrival_ps} "\t"]
foreach instance $slices {
  set net [[get_pins $instance/clk] net]
  set pins [$net connected_pin_iterator]
  set line "clock_stages: $instance clock pin net"
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_leaf]} {
      continue
    }
    set path [clock_path $pin]
    if {$path eq ""} {
      fail "no clk arrival at [get_full_name $pin]"
    }
    set kind [expr {[$pin is_driver] ? "driver" : "load"}]
    puts $handle [join [list $instance [get_full_name $pin] $kind [format %.3f [ps [$path arrival]]]] "\t"]
    append line [format ", %s %s at %.1f ps" $kind [get_full_name $pin] [ps [$path arrival]]]
  }
  $pins finish
  puts $line
}
close $handle

# Time the same paths again without the late derate
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -late 1.0 -net_delay
sta::worst_slack_cmd max
set nominal {}
dict for {label points} $walked {
  set times {}
  foreach point $points {
    set path [clock_path [lindex $point 0]]
    if {$path eq ""} {
      fail "no clk arrival at [get_full_name [lindex $point 0]] without the derate"
    }
    lappend times [ps [$path arrival]]
  }
  dict set nominal $label $times
}

# Check the late derate on every arc of the five paths
# Each arc of 0.5 ps or more, cell and wire alike, must be 5% late.
set low 10.0
set high 0.0
set arcs 0
dict for {label points} $walked {
  set derated [arrivals $points]
  set plain [dict get $nominal $label]
  for {set index 1} {$index < [llength $points]} {incr index} {
    set late [expr {[lindex $derated $index] - [lindex $derated $index-1]}]
    set base [expr {[lindex $plain $index] - [lindex $plain $index-1]}]
    if {$base < 0.5} {
      continue
    }
    set ratio [expr {$late / $base}]
    set low [expr {min($low, $ratio)}]
    set high [expr {max($high, $ratio)}]
    incr arcs
    if {abs($ratio - 1.05) > 0.002} {
      fail [format "arc into %s on %s is derated %.4f, not 1.05" [get_full_name [lindex $points $index 0]] $label $ratio]
    }
  }
}
if {!$arcs} {
  fail "no arc to check the derate on"
}
puts [format "clock_stages: late derate %.4f to %.4f on %d arcs of the five paths" $low $high $arcs]

# Write the stage table of each sink
set handle [open $out_dir/timing.txt w]
puts $handle [join {sink stage instance cell input output driver input_slew output_slew fanout load_ff \
  wire_load_ff wire_ps cell_ps arrival_ps wire_nominal_ps cell_nominal_ps arrival_nominal_ps} "\t"]
dict for {label points} $walked {
  set rows [path_stages $points [dict get $nominal $label]]
  puts "clock_stages: $label, [expr {[llength $rows] - 2}] cells from the port to [lindex $rows end 2]"
  puts [format "clock_stages:   %-3s %-34s %-22s %6s %6s %4s %6s %6s %6s %7s" \
    "" instance cell "in" out fan load wire cell arrival]
  set stage 0
  foreach row $rows {
    lassign $row instance cell input output driver input_slew output_slew fanout load wire_load wire delay arrival
    set line [list $label $stage $instance $cell $input $output $driver]
    foreach value [lrange $row 5 end] {
      if {[string is double -strict $value] && ![string is integer -strict $value]} {
        set value [format %.3f $value]
      }
      lappend line $value
    }
    puts $handle [join $line "\t"]
    puts [format "clock_stages:   %-3d %-34s %-22s %6s %6s %4s %6.1f %6.1f %6.1f %7.1f" $stage $instance $cell \
      [expr {$input_slew eq "-" ? "-" : [format %.1f $input_slew]}] \
      [expr {$output_slew eq "-" ? "-" : [format %.1f $output_slew]}] $fanout $load $wire $delay $arrival]
    incr stage
  }
}
close $handle

# Write every register and SRAM clock path of the slice and the top
set handle [open $out_dir/registers.txt w]
puts $handle [join {level kind sink arrival_ps stages} "\t"]
foreach register $population {
  lassign $register level kind sink points
  set stages {}
  foreach point $points {
    lassign $point pin time
    if {[$pin is_driver]} {
      lappend stages "[pin_instance $pin]|[pin_cell $pin]|[format %.3f $time]"
    } else {
      lappend stages "[pin_instance $pin]|in|[format %.3f $time]"
    }
  }
  puts $handle [join [list $level $kind $sink [format %.3f [lindex $points end 1]] [join $stages " "]] "\t"]
}
close $handle
puts "clock_stages: [llength $population] clock paths written to $out_dir/registers.txt"

} message]} {
  fail "can't run: $message"
}
puts "clock_stages: PASS, stage tables in $out_dir/timing.txt"
exit 0
