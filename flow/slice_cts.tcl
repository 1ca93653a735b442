# Slice clock tree

source flow/slice_libs.tcl
source flow/read_sdc.tcl
source flow/check_supply.tcl
source flow/slice_clock.tcl
source flow/clock_gates.tcl
source flow/clock_tree.tcl
read_db $::env(DESIGN_DIR)/5_place.odb
read_constraints $::env(SDC_FILES)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on their layers
# The router keeps every clock net that drives no register on M5 and M6,
# so horizontal wires take the kit's M6 figures and vertical ones M5's.
set_wire_rc -clock -h_resistance $::env(SLICE_CLOCK_H_RES) -h_capacitance $::env(SLICE_CLOCK_H_CAP) \
  -v_resistance $::env(SLICE_CLOCK_V_RES) -v_capacitance $::env(SLICE_CLOCK_V_CAP)
set_routing_layers -signal $::env(SLICE_SIGNAL_MIN_LAYER)-$::env(SLICE_MAX_LAYER) \
  -clock $::env(SLICE_CLOCK_MIN_LAYER)-$::env(SLICE_MAX_LAYER)

# Take the SRAM clock pins off the clock net until the register tree is
# built. They are hung on it early, further below.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend srams [list $inst [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "cts: [llength $srams] SRAM clock pins taken off the tree"

# Move each clock gate to the middle of its registers
# Each gate's tree is built from there, and the gates are legalized with
# the tree.
set held [centre_gates $block]
puts "cts: [llength $held] clock gates moved to their registers"

# Build each gate's tree: leaf buffers on clusters of its registers, and
# middle buffers and a driver where the leaves spread wide. The gates take
# a faster cell, since each drives one net of buffers only.
set gate_master [[ord::get_db] findMaster $::env(SLICE_CLOCK_GATE)]
set port_net [$block findNet clk]
set branches {}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  $inst swapMaster $gate_master
  set net [[$inst findITerm GCLK] getNet]
  set name clk_[regsub -all {[^A-Za-z0-9]} [$inst getName] ""]
  lassign [pin_xy [$inst findITerm GCLK]] x y
  foreach sink [build_subtree $name [register_sinks $net] $x $y \
      $::env(SLICE_CLOCK_LEAF_BUFFER) $::env(SLICE_CLOCK_LEAF_SINKS) $::env(SLICE_CLOCK_LEAF_SPAN_UM) \
      $::env(SLICE_CLOCK_MIDDLE_BUFFER) $::env(SLICE_CLOCK_MIDDLE_LEAVES) $::env(SLICE_CLOCK_MIDDLE_SPAN_UM) \
      $::env(SLICE_CLOCK_DRIVER_BUFFER)] {
    [lindex $sink 0] connect $net
  }
  lappend branches [list [$inst findITerm CLK] {*}[pin_xy [$inst findITerm CLK]]]
}

# build the ungated registers' tree
set branches [concat $branches [build_subtree clk_free [register_sinks $port_net] "" "" \
  $::env(SLICE_CLOCK_LEAF_BUFFER) $::env(SLICE_CLOCK_LEAF_SINKS) $::env(SLICE_CLOCK_LEAF_SPAN_UM) \
  $::env(SLICE_CLOCK_MIDDLE_BUFFER) $::env(SLICE_CLOCK_MIDDLE_LEAVES) $::env(SLICE_CLOCK_MIDDLE_SPAN_UM) \
  $::env(SLICE_CLOCK_DRIVER_BUFFER)]]
puts "cts: [llength $held] gate trees and [llength $branches] branches"

# Lay the spine: a root buffer at the clk pin, and beside it one spine
# buffer for each region of branches, which drives its own wire to them.
# A single net from the pin to every region put 70 ps of wire delay on the
# far regions.
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {[$pin_box yMin] / double($dbu) - 1.0}]
set spines {}
set index 0
foreach group [split_groups $branches $::env(SLICE_CLOCK_SPINE_BRANCHES) $::env(SLICE_CLOCK_SPINE_SPAN_UM)] {
  lassign [group_centre $group] x y
  set buffer [place_clock_buffer $::env(SLICE_CLOCK_SPINE_BUFFER) clk_spine_$index $pin_x [expr {$pin_y - 1.0}] $group]
  lappend spines [list [$buffer findITerm A] $pin_x $pin_y]
  puts [format "cts: spine %d to %.1f %.1f um, %d branches" $index $x $y [llength $group]]
  incr index
}
set root [place_clock_buffer $::env(SLICE_CLOCK_ROOT_BUFFER) clk_root $pin_x $pin_y $spines]
[$root findITerm A] connect $port_net
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_insertion "cts: unpadded tree"

# Pad the early branches to the latest one, in two passes at the same
# target since a pad's delay depends on its wire
estimate_parasitics -placement
set target 0.0
foreach branch $branches {
  set target [expr {max($target, [latest_below [lindex $branch 0]])}]
}
set ::clock_pad_count 0
foreach pad_ps [list $::env(SLICE_CLOCK_PAD_PS) [expr {$::env(SLICE_CLOCK_PAD_PS) * 3 / 4}]] {
  set count [pad_branches $branches $::env(SLICE_CLOCK_PAD_BUFFER) $pad_ps $target clk_pad]
  detailed_placement
  puts "cts: $count pads of about $pad_ps ps to [format %.1f $target] ps"
}
estimate_parasitics -placement
report_insertion "cts: tree"

# Tree nets that carry the ungated clock, with their drivers
proc ungated_tree_nets {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set next [$output getNet]
      if {$next ne "NULL"} {
        lappend found [list $next $output]
        lappend pending $next
      }
    }
  }
  return $found
}

# Give each SRAM two clock buffers of its own: a small one beside the tree
# buffer that feeds it, and a large one beside its clock pin. The pin loads
# 25 fF and may lie 90 um from the tree, which would slow the registers
# behind any tree net that carried it.
set tap_master [[ord::get_db] findMaster $::env(SLICE_SRAM_TAP_BUFFER)]
set pin_master [[ord::get_db] findMaster $::env(SLICE_SRAM_CLOCK_BUFFER)]
set dbu [$block getDbUnitsPerMicron]
set index 0
set buffers {}
foreach sram $srams {
  set inst [lindex $sram 0]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] -> x y
  set box [$inst getBBox]
  set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -2 * $dbu : $dbu}]
  set tap [odb::dbInst_create $block $tap_master sram_clktap_$index]
  set buffer [odb::dbInst_create $block $pin_master sram_clkbuf_$index]
  $tap setPlacementStatus PLACED
  $buffer setLocation [expr {$x + $side}] [expr {$y - $dbu}]
  $buffer setPlacementStatus PLACED
  set feed_net [odb::dbNet_create $block sram_clkfeed_$index]
  set net [odb::dbNet_create $block sram_clk_$index]
  $feed_net setSigType CLOCK
  $net setSigType CLOCK
  [$tap findITerm Y] connect $feed_net
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lappend buffers $tap
  incr index
}

# Move a tap buffer next to the driver of the net at its input
proc feed {buffer net} {
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      $buffer setLocation $x $y
    }
  }
}

# Arrivals at the ungated tree nets' drivers
proc tree_arrivals {block} {
  set found {}
  foreach pair [ungated_tree_nets [$block findNet clk]] {
    lassign $pair net output
    if {[string match sram_clk* [$net getName]]} {
      continue
    }
    lappend found [list $net [clock_arrivals [iterm_pin $output]]]
  }
  return $found
}

# Mean register arrival by corner
proc mean_arrivals {} {
  set means {}
  dict for {corner figures} [insertion_delay] {
    dict set means $corner [lindex $figures 1]
  }
  return $means
}

# How far a clock lands outside its early window at each corner, with a
# small pull towards the window's middle
proc window_cost {early_by_corner windows} {
  set cost 0.0
  dict for {corner early} $early_by_corner {
    lassign [dict get $windows $corner] low high
    set cost [expr {$cost + max(0.0, $low - $early, $early - $high) + 0.01 * abs($early - ($low + $high) / 2.0)}]
  }
  return $cost
}

# SRAM clock lead over the mean register arrival, by corner
proc sram_early {inst means} {
  set early {}
  dict for {corner arrival} [clock_arrivals [iterm_pin [$inst findITerm clk]]] {
    dict set early $corner [expr {[dict get $means $corner] - $arrival}]
  }
  return $early
}

# Feed each tap from the ungated tree net that puts its SRAM in the early
# window at the fast corner. The macros sample early because their inputs
# need 50 ps of hold at every corner, and the read path has room for it.
# The lead grows by about half at the slow corner, where only its top is
# bounded, to keep setup into the macros. The few nets predicted best are
# each tried and measured, since the wire from the tap to the pin buffer
# does not scale with the corner.
set windows [dict create \
  fast [list $::env(SLICE_SRAM_EARLY_MIN_PS) $::env(SLICE_SRAM_EARLY_MAX_PS)] \
  slow [list 0 $::env(SLICE_SRAM_EARLY_SLOW_MAX_PS)]]
set first [lindex [lindex [tree_arrivals $block] 0] 0]
foreach buffer $buffers {
  feed $buffer $first
}
foreach buffer $buffers sram $srams {
  set inst [lindex $sram 0]
  estimate_parasitics -placement
  set means [mean_arrivals]
  set candidates [tree_arrivals $block]
  set input [[$buffer findITerm A] getNet]
  foreach candidate $candidates {
    if {[lindex $candidate 0] eq $input} {
      set driver [lindex $candidate 1]
    }
  }
  set current [sram_early $inst $means]

  # predict with the present buffer delay
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net arrivals
    set predicted {}
    dict for {corner early} $current {
      dict set predicted $corner [expr {$early - ([dict get $arrivals $corner] - [dict get $driver $corner])}]
    }
    lappend ranked [list [window_cost $predicted $windows] $net]
  }

  # try the best few
  set best ""
  foreach pick [lrange [lsort -real -index 0 $ranked] 0 [expr {$::env(SLICE_SRAM_TRIES) - 1}]] {
    set net [lindex $pick 1]
    feed $buffer $net
    estimate_parasitics -placement
    set early [sram_early $inst $means]
    set cost [window_cost $early $windows]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $early]
    }
  }
  lassign $best cost net early
  feed $buffer $net
  set line "cts: [$inst getName] from [$net getName], early by"
  dict for {corner time} $early {
    append line [format " %.1f ps at %s" $time $corner]
  }
  puts $line
}

# measure where the SRAM clocks landed
estimate_parasitics -placement
proc report_srams {stage srams channel} {
  set means {}
  dict for {corner figures} [insertion_delay] {
    dict set means $corner [lindex $figures 1]
  }
  foreach sram $srams {
    set inst [lindex $sram 0]
    set line "$stage: [$inst getName] clock early by"
    dict for {corner arrival} [clock_arrivals [iterm_pin [$inst findITerm clk]]] {
      append line [format " %.1f ps at %s" [expr {[dict get $means $corner] - $arrival}] $corner]
    }
    puts $channel $line
  }
}
report_srams "cts: hung" $srams stdout

# Read the constraints again with the tree built, so that the port delays
# count from the register nearest the mean clock arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: before repair, setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"

# note the instances before repair, to count the hold buffers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# Repair slew with the scan and test enables free, since repair_design
# skips nets under case analysis, then setup and hold at both corners with
# the enables held, as in every mode that runs at core speed.
set enables [get_ports {scan_en test_mode}]
unset_case_analysis $enables
repair_design
set_case_analysis 0 $enables
repair_timing -setup -setup_margin $::env(SLICE_SETUP_MARGIN_PS) -repair_tns 100

# Hold is repaired with the scan enable free, so that its paths to the
# scan flops, clock gates and SRAM inputs, which shift mode times, get
# their delay too. Their minimum input delay and the clock tree are the
# same in every mode.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(SLICE_HOLD_MARGIN_PS) -setup_margin $::env(SLICE_SETUP_MARGIN_PS)
set_case_analysis 0 [get_ports scan_en]

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply cts
estimate_parasitics -placement

# Count hold buffers ahead of macro inputs: new buffers found by walking
# back from each SRAM input through new instances only.
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
set on_macros {}
foreach sram $srams {
  foreach iterm [[lindex $sram 0] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || [dict exists $before [$driver getName]]} {
        break
      }
      dict set on_macros [$driver getName] 1
      set net "NULL"
      foreach term [$driver getITerms] {
        if {[$term isInputSignal]} {
          set net [$term getNet]
        }
      }
    }
  }
}

# report
set report [open $::env(DESIGN_DIR)/reports/7_cts.txt w]
report_insertion "cts" $report
report_insertion "cts"
report_srams "cts" $srams $report
report_srams "cts" $srams stdout
set summary [list \
  "setup_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]" \
  "tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]" \
  "hold_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]" \
  "instances_added $added" \
  "buffers_on_macro_inputs [dict size $on_macros]"]
foreach line $summary {
  puts $report $line
  puts "cts: $line"
}
close $report
sta::redirect_file_begin $::env(DESIGN_DIR)/reports/7_cts_paths.txt
report_clock_skew -setup
report_clock_skew -hold
report_checks -path_delay max -group_path_count 5 -fields {fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
sta::redirect_file_end

write_db $::env(DESIGN_DIR)/7_cts.odb
