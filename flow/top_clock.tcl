# Clock arrival across both levels

# Latest arrival of a rising clock edge at a pin, by corner, in ps
proc clock_arrivals {pin} {
  sta::worst_slack_cmd max
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ clk \^ \(clock prop} [$path tag] -> corner]} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
      dict set found $corner $time
    }
  }
  $paths finish
  return $found
}

# Timing pin of a database pin
proc iterm_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Clock pins of the top's own registers on clk, gates, macros and slices left out
proc top_register_pins {} {
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict size [clock_arrivals $pin]] > 0} {
      lappend pins $pin
    }
  }
  return $pins
}

# Slice register latency from its own run, {corner {min mean max}} in ps.
# The slice flow measures every register clock pin from its clk port. Its
# Liberty view is not used here, because the view's clock tree arcs count
# the clock gates and SRAMs among the registers.
proc slice_latency {} {
  set handle [open $::env(TOP_SLICE_INSERTION)]
  set text [read $handle]
  close $handle
  set found {}
  foreach {line corner low mean high} [regexp -all -inline -line \
      {^\S+: (\S+) insertion min ([-0-9.]+) mean ([-0-9.]+) max ([-0-9.]+) ps} $text] {
    dict set found $corner [list $low $mean $high]
  }
  foreach corner {slow fast} {
    if {![dict exists $found $corner]} {
      error "clock: $::env(TOP_SLICE_INSERTION) has no $corner insertion"
    }
  }
  return $found
}

# Insertion across both levels by corner: {min mean max count} of the top's
# registers, the slices' registers and all of them, in ps. A slice adds
# its own register latencies to the arrival at its clk pin.
proc level_insertion {slices} {
  set latency [slice_latency]
  set top {}
  foreach pin [top_register_pins] {
    dict for {corner time} [clock_arrivals $pin] {
      dict lappend top $corner $time
    }
  }
  set summary {}
  dict for {corner times} $top {
    lassign [dict get $latency $corner] inner_min inner_mean inner_max
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set slice_rows {}
    foreach inst $slices {
      set pin_arrival [dict get [clock_arrivals [iterm_pin [$inst findITerm clk]]] $corner]
      lappend slice_rows [list [$inst getName] $pin_arrival [expr {$pin_arrival + $inner_min}] \
        [expr {$pin_arrival + $inner_mean}] [expr {$pin_arrival + $inner_max}]]
    }
    set all_low $low
    set all_high $high
    foreach row $slice_rows {
      set all_low [expr {min($all_low, [lindex $row 2])}]
      set all_high [expr {max($all_high, [lindex $row 4])}]
    }
    dict set summary $corner [dict create top [list $low $mean $high [llength $times]] \
      slices $slice_rows all [list $all_low $all_high]]
  }
  return $summary
}

# Print insertion and skew across both levels
proc report_levels {stage slices {channel stdout}} {
  dict for {corner figures} [level_insertion $slices] {
    lassign [dict get $figures top] low mean high count
    puts $channel [format "%s: %s top registers min %.1f mean %.1f max %.1f ps over %d clock pins" \
      $stage $corner $low $mean $high $count]
    foreach row [dict get $figures slices] {
      lassign $row name pin early middle late
      puts $channel [format "%s: %s %s pin %.1f, registers %.1f to %.1f ps, mean %.1f ps" \
        $stage $corner $name $pin $early $late $middle]
    }
    lassign [dict get $figures all] all_low all_high
    puts $channel [format "%s: %s both levels insertion %.1f ps, skew %.1f ps" \
      $stage $corner $all_high [expr {$all_high - $all_low}]]
  }
}
