# Flat timing across both levels

# Stop with a non-zero status on any error, so that a missing file or a
# failed read is never taken for a pass.
proc fail {message} {
  puts "flat: FAIL $message"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    fail "can't read $path"
  }
  return $path
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
set insertion_limit $::env(FLAT_INSERTION_LIMIT_PS)
set skew_limit $::env(FLAT_SKEW_LIMIT_PS)
puts "flat: $mode at $corner"

if {[catch {
  # Read one corner
  foreach lib $::env(FLAT_LIBS) {
    read_liberty [need $lib]
  }

  # Read both levels and link the top
  # The same slice netlist serves all four instances.
  read_verilog [need $::env(FLAT_SLICE_NETLIST)]
  read_verilog [need $::env(FLAT_TOP_NETLIST)]
  link_design encap_table
  set slices {}
  foreach cell [get_cells -filter "ref_name == encap_slice" *] {
    lappend slices [get_full_name $cell]
  }
  set slices [lsort $slices]
  if {[llength $slices] != 4} {
    fail "expected four slice instances, found [llength $slices]"
  }
  puts "flat: linked encap_table with [llength [get_cells -hierarchical *]] instances"

  # Read the parasitics of each level
  read_spef [need $::env(FLAT_TOP_SPEF)]
  foreach slice $slices {
    read_spef -path $slice [need $::env(FLAT_SLICE_SPEF)]
  }
  puts "flat: parasitics from $::env(FLAT_TOP_SPEF) and $::env(FLAT_SLICE_SPEF)"

  # Read the mode's constraints with the tree built
  set ::clock_tree_built 1
  foreach sdc $::env(FLAT_SDC) {
    read_sdc [need $sdc]
  }
  set_propagated_clock [all_clocks]
} message]} {
  fail "can't run: $message"
}

set misses {}
set handle [open $report w]
proc record {handle line} {
  puts $handle $line
  puts "flat: $line"
}

if {[catch {

# Every loaded net must be annotated, or the figures rest on no wire.
# A driver with no load, such as a clock tree's dummy load cell or an
# unread input, has no net in the parasitics and is only counted.
proc load_count {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq ""} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $outputs]}]
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set loaded 0
set idle 0
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
    set section [expr {$partial eq "" ? "none" : "partial"}]
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} {
    continue
  }
  if {$section eq "partial" || [load_count $name] > 0} {
    incr loaded
    if {$loaded <= 5} {
      puts "flat: no parasitics on the loaded driver $name"
    }
  } else {
    incr idle
  }
}
if {$section eq ""} {
  lappend misses "no parasitic annotation report"
}
puts "flat: $idle drivers without a load have no parasitics"
if {$loaded > 0} {
  lappend misses "$loaded loaded drivers without parasitics"
}

# Worst slack of the whole design
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
record $handle [format "%s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $mode $corner $setup $tns $hold]
if {$setup < 0} {
  lappend misses [format "setup %.1f ps" $setup]
}
if {$hold < 0} {
  lappend misses [format "hold %.1f ps" $hold]
}

# Slew and load limits of the cells of both levels
# The slice's views carry limits on its pins, but only here does a net
# across the slice's edge meet the limits of the cells at both its ends.
set slew_count [sta::max_slew_violation_count]
set cap_count [sta::max_capacitance_violation_count]
record $handle [format "%s %s electrical %d slew and %d capacitance violations" $mode $corner $slew_count $cap_count]
sta::redirect_file_begin [file rootname $report]_electrical.txt
report_check_types -max_slew -max_capacitance -violators -digits 1
sta::redirect_file_end
if {$slew_count > 0} {
  lappend misses "$slew_count slew violations"
}
if {$cap_count > 0} {
  lappend misses "$cap_count capacitance violations"
}

# Worst slack through the slice boundary, by interface
foreach {group pattern} {
  bcast {bcast_*}
  inflight {inflight_*}
  mbist {mbist_*}
  resolve {resolve_*}
  fetch {fetch_*}
  control {rst_n resolve_enable init_done}
} {
  set pins {}
  foreach slice $slices {
    foreach name $pattern {
      set pins [concat $pins [get_pins -quiet $slice/$name]]
    }
  }
  if {![llength $pins]} {
    lappend misses "no slice pin matches $group"
    continue
  }
  set line [format "%s %s boundary %-8s" $mode $corner $group]
  foreach side {max min} {
    set worst ""
    foreach path [find_timing_paths -through $pins -path_delay $side -group_path_count 1] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    if {$worst ne ""} {
      set start [get_full_name [get_property $worst startpoint]]
      set end [get_full_name [get_property $worst endpoint]]
      append line [format " %s %.1f ps (%s to %s)" $check [get_property $worst slack] $start $end]
    } else {
      append line " $check none"
    }
  }
  record $handle $line
}

# Scan enable paths in shift
# The setup slack gives the lead that the tester must leave between a
# change of scan_en and the next clock edge, against the edge as the
# constraints place it (the registers' mean clock arrival).
if {$mode eq "shift"} {
  set line [format "%s %s scan_en " $mode $corner]
  foreach side {max min} {
    set worst ""
    foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    if {$worst eq ""} {
      lappend misses "no $check path from scan_en"
      append line " $check none"
      continue
    }
    set slack [get_property $worst slack]
    append line [format " %s %.1f ps (to %s)" $check $slack [get_full_name [get_property $worst endpoint]]]
  }
  record $handle $line
}

# Clock insertion from the clk port to every flip-flop of both levels
# Clock gates and SRAMs are left out. The SRAMs are clocked early on
# purpose, and a gate is no register.
proc latest_rise {pin} {
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ clk \^ \(clock prop} [$path tag]]} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}
sta::worst_slack_cmd max
set top_times {}
set slice_times {}
set earliest ""
set latest ""
foreach pin [sta::all_registers -clock_pins] {
  set cell [$pin instance]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master] || [string match fakeram* $master]} {
    continue
  }
  set time [latest_rise $pin]
  if {$time eq ""} {
    continue
  }
  if {[string match u_slice* [get_full_name $cell]]} {
    lappend slice_times $time
  } else {
    lappend top_times $time
  }
  if {$earliest eq "" || $time < [lindex $earliest 0]} {
    set earliest [list $time $cell]
  }
  if {$latest eq "" || $time > [lindex $latest 0]} {
    set latest [list $time $cell]
  }
}
set all_times [concat $top_times $slice_times]
if {![llength $top_times] || ![llength $slice_times]} {
  fail "no register clock pins on clk at one of the levels"
}
foreach {name times} [list top $top_times slices $slice_times both $all_times] {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  record $handle [format "%s %s clock %-6s insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps over %d flops" \
    $mode $corner $name $low $mean $high [expr {$high - $low}] [llength $times]]
}
set insertion [tcl::mathfunc::max {*}$all_times]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$all_times]}]
if {$insertion > $insertion_limit} {
  lappend misses [format "insertion %.1f ps above %s" $insertion $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend misses [format "skew %.1f ps above %s" $skew $skew_limit]
}

# worst paths for the record
sta::redirect_file_begin [file rootname $report]_paths.txt
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
sta::redirect_file_end

# Clock paths of the earliest and latest flops, stage by stage
sta::redirect_file_begin [file rootname $report]_clock.txt
foreach pair [list $earliest $latest] {
  lassign $pair time cell
  puts [format "clock path to %s at %.1f ps" [get_full_name $cell] $time]
  report_checks -from $cell -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
sta::redirect_file_end
} message]} {
  close $handle
  fail "can't run: $message"
}

if {[llength $misses]} {
  record $handle "$mode $corner MISS [join $misses {, }]"
  close $handle
  exit 1
}
record $handle "$mode $corner PASS"
close $handle
exit 0
