# Slice timing ECO by threshold voltage swaps on the routed database
#
# A cell's L, R and SL flavours share one footprint and pin layout in the
# kit, so a swap keeps every wire: the routed database needs no new
# routing, only a new GDS. The stage times the routed slice on its
# extracted wires at both corners and
# - for each hold miss at the fast corner, swaps the cells of the data path
#   nearest the endpoint to the next slower flavour (SL to L, L to R) while
#   the path through them keeps its setup margin at the slow corner;
# - for each pin over its slew limit, swaps the net's driver to the next
#   faster flavour (R to L, L to SL).
# It stops with an error if a miss is left.

source flow/slice_libs.tcl
source flow/read_sdc.tcl
read_db $::env(DESIGN_DIR)/8_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set reports $::env(DESIGN_DIR)/reports

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(DESIGN_DIR)/8_swap.spef
read_spef -corner slow $::env(DESIGN_DIR)/8_swap.spef
read_spef -corner fast $::env(DESIGN_DIR)/8_swap.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
set_propagated_clock [all_clocks]

set slower {SL L L R}
set faster {R L L SL}
# margins in the timer's units (ps)
set setup_margin $::env(SLICE_SWAP_SETUP_MARGIN_PS)
set hold_margin $::env(SLICE_SWAP_HOLD_MARGIN_PS)

# The flavour named in a master such as NAND2x1_ASAP7_75t_SL
proc flavour_of {name} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem vt]} {
    return ""
  }
  return [list $stem $vt]
}

# Swap an instance to the flavour that a map gives for its own, if the
# kit has that master; returns 1 on a swap
proc swap_flavour {inst map} {
  set parsed [flavour_of [[$inst getMaster] getName]]
  if {$parsed eq ""} {
    return 0
  }
  lassign $parsed stem vt
  if {![dict exists $map $vt]} {
    return 0
  }
  set master [[ord::get_db] findMaster $stem[dict get $map $vt]]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

# Pins over their slew limit at any corner, from the timer's report
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc slack_line {stage} {
  return [format "%s: setup %.1f ps, hold %.1f ps" $stage \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
set before [slack_line "swap: extracted"]
puts $before
set swaps {}

# hold at the fast corner
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -path_delay min -corner fast -group_path_count 200 -slack_max $hold_margin]
  if {![llength $paths]} {
    break
  }
  # Path objects do not outlive a swap, so the pins are taken by name first.
  set named {}
  foreach path $paths {
    lappend named [lreverse [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]]
  }
  set changed 0
  set seen {}
  foreach names $named {
    # the endpoint, then back along the data path to the first register
    foreach name [lrange $names 1 end] {
      set pin [get_pins $name]
      set inst [get_cells -of_objects $pin]
      if {[dict exists $seen [get_full_name $inst]]} {
        break
      }
      set master [get_property $inst ref_name]
      if {[string match SDF* $master] || [string match DFF* $master] || [string match ICG* $master]} {
        break
      }
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set odb [sta::sta_to_db_inst $inst]
      set old [[$odb getMaster] getName]
      if {![swap_flavour $odb $slower]} {
        continue
      }
      set worst [get_property [lindex [find_timing_paths -through $pin -path_delay max -corner slow] 0] slack]
      if {$worst eq "" || $worst < $setup_margin} {
        $odb swapMaster [[ord::get_db] findMaster $old]
        continue
      }
      dict set seen [get_full_name $inst] 1
      lappend swaps "hold [get_full_name $inst] $old to [[$odb getMaster] getName]"
      incr changed
      break
    }
  }
  if {!$changed} {
    break
  }
}

# slew at every corner
foreach name [slew_violators] {
  set net [get_nets -of_objects [get_pins $name]]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set odb [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set old [[$odb getMaster] getName]
    if {[swap_flavour $odb $faster]} {
      lappend swaps "slew [$odb getName] $old to [[$odb getMaster] getName]"
    }
  }
}

set after [slack_line "swap: swapped"]
puts $after
set handle [open $reports/8_swap.txt w]
puts $handle $before
foreach line $swaps {
  puts $handle "swap: $line"
  puts "swap: $line"
}
puts $handle $after
set left [llength [slew_violators]]
puts $handle "swap: slew pins left $left"
close $handle
write_db $::env(DESIGN_DIR)/8_swap.odb
if {[sta::worst_slack_cmd min] < 0 || [sta::worst_slack_cmd max] < 0 || $left} {
  error "swap: misses left after the swaps ($after, $left slew pins)"
}
