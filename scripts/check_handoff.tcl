# Hand-off pin check

set level $::env(CHECK_LEVEL)
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "handoff: FAIL $message"
}

proc give_up {message} {
  puts "handoff: FAIL $message"
  exit 1
}

foreach file [concat $::env(CHECK_TECH_LEF) $::env(CHECK_LEF) $::env(CHECK_NETLIST) $::env(CHECK_LIBS)] {
  if {![file readable $file]} {
    give_up "missing $file"
  }
}

# Load the kit, then the block's views beside it
puts "handoff: $level views beside the kit"
suppress_message STA 1212
read_lef $::env(CHECK_TECH_LEF)
foreach lib $::env(CHECK_KIT_LIBS) {
  read_liberty $lib
}
read_lef $::env(CHECK_LEF)
set libraries {}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
  set handle [open $lib]
  set first [gets $handle]
  close $handle
  if {![regexp {^\s*library\s*\(\s*"?(\w+)"?\s*\)} $first -> library] || [llength [get_libs -quiet $library]] != 1} {
    give_up "can't read a library from $lib"
  }
  lappend libraries [list $library $lib]
}

# Read the LEF pins
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  give_up "$::env(CHECK_LEF) has no macro $level"
}
if {[$master getType] ne "BLOCK"} {
  fail "$level is of class [$master getType] in $::env(CHECK_LEF), not BLOCK"
}
set lef_signal {}
set lef_supply {}
foreach mterm [$master getMTerms] {
  set direction [string tolower [$mterm getIoType]]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set lef_supply [$mterm getName] $direction
  } else {
    dict set lef_signal [$mterm getName] $direction
  }
}
puts "handoff: $::env(CHECK_LEF): [dict size $lef_signal] signal and [dict size $lef_supply] supply pins"

# Read the netlist ports of the module's header, one bit each
set text [read [open $::env(CHECK_NETLIST)]]
if {![regexp "module $level \\((.*?)\\);(.*?)\\n\\s*(?:\\w+\\s+\\S+\\s*\\(|wire|endmodule)" $text -> header body]} {
  give_up "no module $level in $::env(CHECK_NETLIST)"
}
set netlist {}
set declared 0
foreach {line direction range msb lsb name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\w+);} $body] {
  incr declared
  if {$range eq ""} {
    dict set netlist $name $direction
  } else {
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set netlist "$name\[$bit\]" $direction
    }
  }
}
set named [llength [regexp -all -inline {\w+} $header]]
if {$declared == 0 || $declared != $named} {
  give_up "$declared of the $named ports of $level declared in a form read here, in $::env(CHECK_NETLIST)"
}
puts "handoff: $::env(CHECK_NETLIST): [dict size $netlist] port bits from $named names"

# Compare the netlist with the abstract
dict for {name direction} $netlist {
  if {![dict exists $lef_signal $name]} {
    fail "$name of the netlist is no signal pin of the LEF"
  } elseif {[dict get $lef_signal $name] ne $direction} {
    fail "$name is $direction in the netlist, [dict get $lef_signal $name] in the LEF"
  }
}
dict for {name direction} $lef_signal {
  if {![dict exists $netlist $name]} {
    fail "$name of the LEF is no port of the netlist"
  }
}

# Compare each timing model with the netlist and the abstract
foreach entry $libraries {
  lassign $entry library file
  set cells [get_lib_cells -quiet $library/$level]
  if {[llength $cells] != 1} {
    fail "$file has no cell $level"
    continue
  }
  set pins {}
  foreach pin [get_lib_pins $library/$level/*] {
    if {![$pin is_bus] && ![$pin is_bundle]} {
      dict set pins [get_name $pin] [get_property $pin direction]
    }
  }
  set before $failures
  dict for {name direction} $pins {
    if {[dict exists $lef_supply $name]} {
      continue
    }
    if {![dict exists $netlist $name]} {
      fail "$library: $name of the Liberty is no port of the netlist"
    } elseif {[dict get $netlist $name] ne $direction} {
      fail "$library: $name is $direction in the Liberty, [dict get $netlist $name] in the netlist and [dict get $lef_signal $name] in the LEF"
    }
  }
  dict for {name direction} $netlist {
    if {![dict exists $pins $name]} {
      fail "$library: $name of the netlist is missing from the Liberty"
    }
  }
  dict for {name direction} $lef_supply {
    if {![dict exists $pins $name]} {
      fail "$library: supply pin $name of the LEF is missing from the Liberty"
    }
  }
  set mismatches [expr {$failures - $before}]
  puts "handoff: $file: [dict size $pins] pins, $mismatches mismatches"
}

if {$failures} {
  puts "handoff: $level FAIL, $failures mismatches"
  exit 1
}
puts "handoff: $level PASS, Liberty, netlist and LEF pins agree"
