# Clock gate placement

# Move every clock gate to the centre of its sinks' box and fix it there,
# returning the gates moved
proc centre_gates {block} {
  set held {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] -> x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      continue
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
  return $held
}

# Half perimeter of a group's box in um, 0 for an empty group
proc group_span {group} {
  if {![llength $group]} {
    return 0.0
  }
  set xs [lmap sink $group {lindex $sink 1}]
  set ys [lmap sink $group {lindex $sink 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
