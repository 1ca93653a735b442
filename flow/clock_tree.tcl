# Designed clock tree

# Split sinks {item x y} (um) into groups of at most size sinks whose box
# has a half perimeter of at most span_um. Each cut falls across the longer
# side of the box, and the sinks are shared so that every group comes out
# near the size, rather than in powers of two.
proc split_groups {sinks size span_um} {
  set count [llength $sinks]
  if {$count <= $size && [group_span $sinks] <= $span_um} {
    return [list $sinks]
  }
  if {$count < 2} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set parts [expr {max(2, ($count + $size - 1) / $size)}]
  set first [expr {max(1, min($count - 1, int(round(double($count) * ($parts / 2) / $parts))))}]
  return [concat \
    [split_groups [lrange $sorted 0 [expr {$first - 1}]] $size $span_um] \
    [split_groups [lrange $sorted $first end] $size $span_um]]
}

# Centre of a group's sinks in um
proc group_centre {group} {
  set sx 0.0
  set sy 0.0
  foreach sink $group {
    set sx [expr {$sx + [lindex $sink 1]}]
    set sy [expr {$sy + [lindex $sink 2]}]
  }
  set count [llength $group]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# Position of a pin in um
proc pin_xy {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] -> x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Place a clock buffer with its centre at x y (um) that drives the given
# sinks from a new net, returning the buffer
proc place_clock_buffer {master_name name x y sinks} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock tree: no master $master_name"
  }
  set buffer [odb::dbInst_create $block $master $name]
  set left [expr {int($x * $dbu) - [$master getWidth] / 2}]
  set bottom [expr {int($y * $dbu) - [$master getHeight] / 2}]
  $buffer setLocation [expr {max(0, $left)}] [expr {max(0, $bottom)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  return $buffer
}

# Build the levels below a driver: leaf buffers on clusters of registers,
# then middle buffers on groups of leaf buffers where the leaves are more or
# wider apart than one driver takes, and a driver beside the clock gate at x y (um)
# where there is more than one middle buffer. Returns the input pins that
# the level above drives, as sinks {iterm x y}.
proc build_subtree {name sinks x y leaf_master leaf_size leaf_span_um middle_master middle_size middle_span_um driver_master} {
  set leaves {}
  set index 0
  foreach group [split_groups $sinks $leaf_size $leaf_span_um] {
    lassign [group_centre $group] cx cy
    set buffer [place_clock_buffer $leaf_master ${name}_leaf_$index $cx $cy $group]
    lappend leaves [list [$buffer findITerm A] $cx $cy]
    incr index
  }
  if {[llength $leaves] <= $middle_size && [group_span $leaves] <= $middle_span_um} {
    return $leaves
  }
  set middles {}
  set index 0
  foreach group [split_groups $leaves $middle_size $middle_span_um] {
    lassign [group_centre $group] cx cy
    set buffer [place_clock_buffer $middle_master ${name}_middle_$index $cx $cy $group]
    lappend middles [list [$buffer findITerm A] $cx $cy]
    incr index
  }
  if {[llength $middles] == 1 || $x eq ""} {
    return $middles
  }
  set driver [place_clock_buffer $driver_master ${name}_driver $x $y $middles]
  return [list [list [$driver findITerm A] $x $y]]
}

# Register clock pins on a net, macros and clock gates left out
proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    lappend sinks [list $iterm {*}[pin_xy $iterm]]
  }
  return $sinks
}

# Latest slow-corner arrival (ps) at the register clock pins below a pin's
# instance, through clock buffers and gates
proc latest_below {iterm} {
  set latest 0.0
  set pending [list [$iterm getInst]]
  while {[llength $pending]} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        set master [$next getMaster]
        if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
          lappend pending $next
        } elseif {![$master isBlock]} {
          set latest [expr {max($latest, [dict get [clock_arrivals [iterm_pin $load]] slow])}]
        }
      }
    }
  }
  return $latest
}

# Delay early branches: put a chain of pad buffers in front of each given
# input pin whose registers all clock at least one pad's delay ahead of the
# target (ps), beside the pin's cell as legalized. Returns the number of
# pads placed.
proc pad_branches {sinks master_name pad_ps target name} {
  estimate_parasitics -placement
  set latest {}
  foreach sink $sinks {
    lappend latest [latest_below [lindex $sink 0]]
  }
  set placed 0
  foreach sink $sinks arrival $latest {
    set iterm [lindex $sink 0]
    lassign [pin_xy $iterm] x y
    set count [expr {int(($target - $arrival) / $pad_ps)}]
    set net [$iterm getNet]
    for {set index 0} {$index < $count} {incr index} {
      set pad [place_clock_buffer $master_name ${name}_[incr ::clock_pad_count] $x $y [list [list $iterm $x $y]]]
      [$pad findITerm A] connect $net
      set iterm [$pad findITerm A]
      incr placed
    }
  }
  return $placed
}
