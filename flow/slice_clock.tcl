# Clock arrival helpers

# Latest arrival of a rising clock edge at a pin, by corner, in ps.
proc clock_arrivals {pin} {
  sta::worst_slack_cmd max
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> corner]} {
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

# Register clock pins, macros left out
proc register_clock_pins {} {
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# {corner {min mean max}} over the register clock pins
proc insertion_delay {} {
  set times {}
  foreach pin [register_clock_pins] {
    dict for {corner time} [clock_arrivals $pin] {
      dict lappend times $corner $time
    }
  }
  set summary {}
  dict for {corner values} $times {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set summary $corner [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] [llength $values]]
  }
  return $summary
}

# Print insertion delay and skew by corner to a channel
proc report_insertion {stage {channel stdout}} {
  dict for {corner figures} [insertion_delay] {
    lassign $figures low mean high count
    puts $channel [format "%s: %s insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps over %d register clock pins" \
      $stage $corner $low $mean $high [expr {$high - $low}] $count]
  }
}
