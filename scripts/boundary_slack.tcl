# Slack through every slice pin

# Stop with a non-zero status on any error
proc fail {message} {
  puts "boundary: FAIL $message"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    fail "can't read $path"
  }
  return $path
}

set level $::env(BOUNDARY_LEVEL)
puts "boundary: $level timing at $::env(BOUNDARY_CORNER)"

# No clock reconvergence pessimism removal
# A pin's slack takes the removal of the worst path at each endpoint. A
# slice endpoint's worst path is mostly one inside the slice, whose common
# clock path is far longer than a boundary path's, so with removal on the
# flat session gave slice inputs up to 50 ps more hold slack than their
# worst boundary path had (runs/slice_views_1.rst). Every boundary path
# leaves the common clock path outside the slice, so without removal both
# sessions lose the same pessimism and a pin's slack is its worst path's.
sta::set_crpr_enabled 0
if {[catch {
  # Read the libraries, with the slice's views where the slice is a block
  # Each corner has a late view, read for setup, and an early view, read
  # for hold, since a view has one clock-to-output arc at each output.
  foreach lib $::env(BOUNDARY_LIBS) {
    read_liberty [need $lib]
  }
  if {$level eq "view"} {
    read_liberty -max [need $::env(BOUNDARY_VIEW_LATE)]
    read_liberty -min [need $::env(BOUNDARY_VIEW_EARLY)]
  }
  if {$level eq "flat"} {
    read_verilog [need $::env(BOUNDARY_SLICE_NETLIST)]
  }
  read_verilog [need $::env(BOUNDARY_TOP_NETLIST)]
  link_design encap_table

  # Read the parasitics of each level
  read_spef [need $::env(BOUNDARY_TOP_SPEF)]
  if {$level eq "flat"} {
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
      read_spef -path $slice [need $::env(BOUNDARY_SLICE_SPEF)]
    }
  }

  # Read the mode's constraints with the tree built
  set ::clock_tree_built 1
  foreach sdc $::env(BOUNDARY_SDC) {
    read_sdc [need $sdc]
  }
  set_propagated_clock [all_clocks]

  # Leave out the paths from and to the top's ports
  # The port delays are timed from the register nearest the mean clock
  # arrival (at_mean_arrival), chosen among the registers that a session
  # sees: the top's alone with the views, the slices' too in flat timing.
  # The two references differ by several ps, which would shift every port
  # path without any fault of the views (runs/slice_views_3.rst).
  set_false_path -from [all_inputs -no_clocks]
  set_false_path -to [all_outputs]
} message]} {
  fail "can't run: $message"
}

# Write the worst setup and hold slack at the top's side of each slice pin
# Both sessions have the same top netlist, so the driver of each slice
# input and the loads of each slice output are the same pins in both.
set handle [open $::env(BOUNDARY_REPORT) w]
set count 0
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  foreach pin [get_pins $slice/*] {
    set name [get_full_name $pin]
    if {[string match */clk $name] || [string match */VDD $name] || [string match */VSS $name]} {
      continue
    }
    set direction [get_property $pin direction]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set ends {}
    foreach other [get_pins -quiet -of_objects $net] {
      if {[string match $slice/* [get_full_name $other]]} {
        continue
      }
      set other_direction [get_property $other direction]
      if {($direction eq "input" && $other_direction eq "output") || ($direction eq "output" && $other_direction eq "input")} {
        lappend ends $other
      }
    }
    if {![llength $ends]} {
      continue
    }
    set slacks {}
    foreach property {slack_max slack_min} {
      set worst ""
      foreach end $ends {
        set value [get_property $end $property]
        if {$value ne "" && $value < 1e29 && ($worst eq "" || $value < $worst)} {
          set worst $value
        }
      }
      lappend slacks [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
    }
    puts $handle "$name $direction [join $slacks]"
    incr count
  }
}
close $handle
if {$count == 0} {
  fail "no slice pins found"
}
puts "boundary: $count slice pins written to $::env(BOUNDARY_REPORT)"
exit 0
