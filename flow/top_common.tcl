# Top stage checks

# Fail on supply pins left off the grid
proc check_supplies { } {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
        incr open
        puts "supply: [$inst getName] [[$iterm getMTerm] getName] unconnected"
      }
    }
  }
  if { $open > 0 } {
    error "supply: $open supply pins unconnected"
  }
  check_power_grid -net VDD
  check_power_grid -net VSS
  puts "supply: every supply pin connected"
}

# Fail on macros that are loose, outside the core or overlapping
proc check_macros { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if { [$inst isBlock] } {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set box [$inst getBBox]
    if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
      puts "macros: [$inst getName] is not fixed"
      incr faults
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      puts "macros: [$inst getName] lies outside the core"
      incr faults
    }
    foreach other $macros {
      if { [$other getId] <= [$inst getId] } {
        continue
      }
      set box2 [$other getBBox]
      if { [$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax]
           && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax] } {
        puts "macros: [$inst getName] overlaps [$other getName]"
        incr faults
      }
    }
  }
  if { $faults > 0 } {
    error "macros: $faults faults"
  }
  puts "macros: [llength $macros] macros fixed inside the core, none overlapping"
}
