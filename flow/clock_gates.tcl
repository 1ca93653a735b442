# Clock gate placement for the tree builder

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

# Split the wide leaves of the sparse trees
# The tree builder clusters sinks only on nets of more than 200 sinks. On
# the smaller trees (the ungated registers, and gates whose registers lie
# across the slice) its H-tree leaves keep up to 15 sinks, and a leaf with
# its driver may span 80 by 66 um of M2 and M3. Each leaf whose driver and
# sinks span more than span_um (half perimeter) gets a buffer at the centre
# of each group of its sinks, groups of at most group_um, which the leaf
# driver then drives. Returns the leaf nets split.
proc split_leaves {block master_name span_um group_um} {
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "split_leaves: no master $master_name"
  }
  set split {}
  set index 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    # Register clock pins are grouped; other loads, such as the tree
    # builder's dummy loads and clock gates, stay on the leaf.
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]] && ![$master isBlock]} {
        lassign [$iterm getAvgXY] -> x y
        lappend sinks [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || [llength $sinks] < 4} {
      continue
    }
    lassign [$driver getAvgXY] -> x y
    set reach [concat $sinks [list [list $driver [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]]
    if {[group_span $reach] <= $span_um} {
      continue
    }
    # k-means on the sink positions, with more groups until each fits. The
    # wire from the leaf driver to the group buffers then drives no register,
    # so it routes on the clock layers.
    for {set k 1} {$k <= [llength $sinks] / 2} {incr k} {
      set groups [kmeans_groups $sinks $k]
      set worst 0.0
      foreach group $groups {
        set worst [expr {max($worst, [group_span $group])}]
      }
      if {$worst <= $group_um} {
        break
      }
    }
    foreach group $groups {
      if {![llength $group]} {
        continue
      }
      set sx 0.0
      set sy 0.0
      foreach sink $group {
        set sx [expr {$sx + [lindex $sink 1]}]
        set sy [expr {$sy + [lindex $sink 2]}]
      }
      set n [llength $group]
      set buffer [odb::dbInst_create $block $master clksplit_$index]
      $buffer setLocation [expr {int($sx / $n * $dbu)}] [expr {int($sy / $n * $dbu)}]
      $buffer setPlacementStatus PLACED
      set out [odb::dbNet_create $block clksplit_net_$index]
      $out setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $out
      }
      incr index
    }
    lappend split [list [$net getName] [llength $sinks] [format %.1f [group_span $reach]] [llength $groups] [format %.1f $worst]]
  }
  return $split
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

# Lloyd's k-means, seeded along the longer side of the sinks' box, so that
# the result repeats exactly
proc kmeans_groups {sinks k} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set centres {}
  for {set i 0} {$i < $k} {incr i} {
    set f [expr {($i + 0.5) / $k}]
    if {$x1 - $x0 >= $y1 - $y0} {
      lappend centres [list [expr {$x0 + $f * ($x1 - $x0)}] [expr {($y0 + $y1) / 2.0}]]
    } else {
      lappend centres [list [expr {($x0 + $x1) / 2.0}] [expr {$y0 + $f * ($y1 - $y0)}]]
    }
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat $k {}]
    foreach sink $sinks {
      set best 0
      set distance ""
      for {set i 0} {$i < $k} {incr i} {
        lassign [lindex $centres $i] cx cy
        set d [expr {abs([lindex $sink 1] - $cx) + abs([lindex $sink 2] - $cy)}]
        if {$distance eq "" || $d < $distance} {
          set distance $d
          set best $i
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $sink]]
    }
    set moved {}
    for {set i 0} {$i < $k} {incr i} {
      set group [lindex $groups $i]
      if {![llength $group]} {
        lappend moved [lindex $centres $i]
        continue
      }
      set sx 0.0
      set sy 0.0
      foreach sink $group {
        set sx [expr {$sx + [lindex $sink 1]}]
        set sy [expr {$sy + [lindex $sink 2]}]
      }
      lappend moved [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  return $groups
}
