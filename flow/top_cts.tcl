# Top clock tree

source flow/top_libs.tcl
source flow/read_sdc.tcl
source flow/top_common.tcl
source flow/top_clock.tcl
source flow/clock_gates.tcl
source flow/clock_tree.tcl
read_db $::env(DESIGN_DIR)/5_place.odb
read_constraints $::env(SDC_FILES)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires as extracted on the clock layers
# The platform puts them at 51 ohm/um, and its M6 capacitance is 70% above
# what the kit's extraction gives a routed M6 line (clock_line_1).
set_wire_rc -clock -resistance $::env(TOP_CLOCK_WIRE_RES) -capacitance $::env(TOP_CLOCK_WIRE_CAP)
set_routing_layers -signal $::env(TOP_SIGNAL_MIN_LAYER)-$::env(TOP_MAX_LAYER) \
  -clock $::env(TOP_CLOCK_MIN_LAYER)-$::env(TOP_MAX_LAYER)

# Take the slices and SRAMs off the clock net
# The tree builder would put them on a macro tree balanced against nothing.
# The slices are hung on the trunk and the SRAMs on the register tree.
set slices {}
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  [$inst findITerm clk] disconnect
  if {[[$inst getMaster] getName] eq $::env(TOP_SLICE_MASTER)} {
    lappend slices $inst
  } else {
    lappend srams $inst
  }
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
puts "cts: [llength $slices] slice and [llength $srams] SRAM clock pins taken off the tree"

# Make a placed buffer between two nets
proc add_buffer {name master_name x y input output} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Lay a line of trunk buffers from a net to a point
# Buffers stand at even steps of at most the trunk step, the last one at
# the end point, so two lines of equal length have equal delay.
proc trunk_line {input x0 y0 x1 y1 name} {
  global step trunk_nets
  set count [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / double($step))))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * $index / $count}]
    set y [expr {$y0 + ($y1 - $y0) * $index / $count}]
    set output [clock_net ${name}_$index]
    add_buffer ${name}_buffer_$index $::env(TOP_TRUNK_BUFFER) $x $y $net $output
    lappend trunk_nets $output
    set net $output
  }
  return $net
}

# Split a net into a balanced tree of lines, returning {x net} of each leaf
proc split_tree {input x y spans name} {
  if {![llength $spans]} {
    return [list [list $x $input]]
  }
  set span [lindex $spans 0]
  set leaves {}
  foreach side {-1 1} label {w e} {
    set end [expr {$x + $side * $span}]
    set net [trunk_line $input $x $y $end $y ${name}$label]
    set leaves [concat $leaves [split_tree $net $end $y [lrange $spans 1 end] ${name}$label]]
  }
  return $leaves
}

# Place the trunk
# It rises from the clk pin through the west margin to just above the
# slices and runs east to the centre of the slice row. Two balanced trees
# branch there: one to the four slice clk pins, and one for the top's own
# registers, which starts with a shared delay line and ends in one leaf a
# region of the strip. The slices' tree is balanced by its shape, so the
# four pins stay together at every corner.
set port_net [$block findNet clk]
set step [expr {int($::env(TOP_TRUNK_STEP_UM) * $dbu)}]
set core [$block getCoreArea]
set margin_x [$core xMin]
set pin_y [[[$block findBTerm clk] getBBox] yMin]
set slice_top 0
set pins {}
foreach inst $slices {
  set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}]
  set pin_box [[$inst findITerm clk] getBBox]
  lappend pins [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
}
lassign $pins pin0 pin1 pin2 pin3
set trunk_y [expr {$slice_top + int($::env(TOP_TRUNK_GAP_UM) * $dbu)}]
set top_y [expr {$trunk_y + int($::env(TOP_TRUNK_GAP_UM) * $dbu)}]
set centre [expr {($pin0 + $pin1 + $pin2 + $pin3) / 4}]
set slice_spans [list [expr {($pin2 + $pin3 - $pin0 - $pin1) / 4}] [expr {($pin1 - $pin0 + $pin3 - $pin2) / 4}]]
set die_width [[$block getDieArea] dx]
set top_spans [list [expr {$die_width / 4}] [expr {$die_width / 8}] [expr {$die_width / 16}]]

# Collect the top's sinks before the port net is cut
set sinks [$port_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}

# Buffer the port at the pin
# The port's driver is a small buffer, so it sees one trunk buffer's input
# and no wire.
set trunk_nets {}
set pin_net [clock_net clk_pin]
add_buffer clk_pin_buffer $::env(TOP_TRUNK_BUFFER) $margin_x $pin_y $port_net $pin_net
lappend trunk_nets $pin_net
set corner_net [trunk_line $pin_net $margin_x $pin_y $margin_x $trunk_y clk_rise]
set centre_net [trunk_line $corner_net $margin_x $trunk_y $centre $trunk_y clk_run]
set slice_leaves [split_tree $centre_net $centre $trunk_y $slice_spans clk_slices]
set delay_net [clock_net clk_top_delay]
set delay_buffer [add_buffer clk_top_delay_buffer $::env(TOP_TRUNK_BUFFER) $centre $top_y $centre_net $delay_net]
set top_leaves [split_tree $delay_net $centre $top_y $top_spans clk_top]
puts "cts: trunk of [llength $trunk_nets] $::env(TOP_TRUNK_BUFFER), at most [expr {$step / $dbu}] um apart"

# Make each slice's leaf buffer its tap
# A tap of its own beside the leaf buffer put two buffers in series with
# no wire between them, 21 ps at SS (runs/clock_stages_1.rst).
set taps {}
set tap_x {}
set tap_master [$db findMaster $::env(TOP_TAP_BUFFER)]
foreach inst $slices leaf $slice_leaves {
  lassign $leaf x net
  set name [$inst getName]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tap [$iterm getInst]
    }
  }
  $tap swapMaster $tap_master
  dict set taps $name $tap
  dict set tap_x $name $x
  [$inst findITerm clk] connect $net
}

# Move each clock gate to the middle of its registers
# Each gate's tree is built from there, and the gates are legalized with
# the tree.
set held [centre_gates $block]
set gates [llength $held]
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Tap the top's sinks at the nearest leaf
# The flip-flops of a region share a tap, and each clock gate gets a tap
# of its own, because its registers sit one gate later than their
# neighbours. The taps stand at the leaf: with each tap beside its gate,
# the leaf net reached 27 taps across the strip, and its extracted wire put
# the far gates up to 95 ps late (route run 6).
set groups {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set x [lindex [$inst getLocation] 0]
  set nearest 0
  foreach leaf $top_leaves index [lsearch -all $top_leaves *] {
    if {abs([lindex $leaf 0] - $x) < abs([lindex [lindex $top_leaves $nearest] 0] - $x)} {
      set nearest $index
    }
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gate [regsub -all {[^A-Za-z0-9]} [$inst getName] ""]
    dict lappend groups "gate_${nearest}_$gate" $iterm
  } else {
    dict lappend groups "flops_$nearest" $iterm
  }
}
dict for {name members} $groups {
  lassign [lindex $top_leaves [lindex [split $name _] 1]] x net
  set output [clock_net clk_$name]
  dict set taps $name [add_buffer clk_tap_$name $::env(TOP_REGION_TAP_BUFFER) $x $top_y $net $output]
  dict set tap_x $name $x
  foreach iterm $members {
    $iterm connect $output
  }
  puts "cts: tap $name at x [format %.1f [expr {double($x) / $dbu}]] um, [llength $members] sinks"
}

# Build the levels below each flip-flop tap and each gate: leaf buffers on
# clusters of registers, and middle buffers and a driver where the leaves
# spread wide (flow/clock_tree.tcl). The gates take a faster cell, since
# each drives one net of buffers only.
proc build_levels {name net x y} {
  set sinks [build_subtree $name [register_sinks $net] $x $y \
    $::env(TOP_CLOCK_LEAF_BUFFER) $::env(TOP_CLOCK_LEAF_SINKS) $::env(TOP_CLOCK_LEAF_SPAN_UM) \
    $::env(TOP_CLOCK_MIDDLE_BUFFER) $::env(TOP_CLOCK_MIDDLE_LEAVES) $::env(TOP_CLOCK_MIDDLE_SPAN_UM) \
    $::env(TOP_CLOCK_DRIVER_BUFFER)]
  foreach sink $sinks {
    [lindex $sink 0] connect $net
  }
}
dict for {name tap} $taps {
  if {[string match flops_* $name]} {
    lassign [pin_xy [$tap findITerm Y]] x y
    build_levels clk_$name [[$tap findITerm Y] getNet] $x $y
  }
}
set gate_master [$db findMaster $::env(TOP_CLOCK_GATE)]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    $inst swapMaster $gate_master
    lassign [pin_xy [$inst findITerm GCLK]] x y
    build_levels clk_[regsub -all {[^A-Za-z0-9]} [$inst getName] ""] [[$inst findITerm GCLK] getNet] $x $y
  }
}

# Build the register port clock's tree, with the trunk and taps fixed
# Naming the net keeps the tree builder off the trunk.
set held {}
foreach inst [$block getInsts] {
  if {[string match clk_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
puts "cts: $gates clock gates moved to their registers, [llength $held] drivers held"
clock_tree_synthesis -buf_list $::env(TOP_CTS_BUFFERS) -root_buf $::env(TOP_CTS_ROOT_BUFFER) \
  -sink_clustering_enable -clk_nets clk_reg
foreach inst $held {
  $inst setPlacementStatus PLACED
}
detailed_placement

# Stop on any copied clock gate
foreach inst [$block getInsts] {
  if {[string match clone_* [$inst getName]]} {
    error "cts: the tree builder copied a clock driver as [$inst getName]"
  }
}
set_propagated_clock [all_clocks]

# Give the trunk double spacing on M6 and M7
# The kit's extraction rules know one width a layer, so a wider trunk
# times the same in sign-off and only takes tracks (clock_line_1).
create_ndr -name clock_trunk -spacing {M6:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
estimate_parasitics -placement
report_levels "cts: trees" $slices

# Register clock pins below a net, through buffers, inverters and gates
proc registers_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG)} $master]} {
        set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {![[$inst getMaster] isBlock]} {
        lappend found [iterm_pin $iterm]
      }
    }
  }
  return $found
}

# Mean register arrival of each tap at the slow corner
proc tap_means {taps slices} {
  set means {}
  foreach row [dict get [level_insertion $slices] slow slices] {
    dict set means [lindex $row 0] [lindex $row 3]
  }
  dict for {name tap} $taps {
    if {[dict exists $means $name]} {
      continue
    }
    set times {}
    foreach pin [registers_below [[$tap findITerm Y] getNet]] {
      lappend times [dict get [clock_arrivals $pin] slow]
    }
    dict set means $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

# Put one more pad buffer ahead of a buffer
proc add_pad {name buffer {master ""}} {
  if {$master eq ""} {
    set master $::env(TOP_PAD_BUFFER)
  }
  set input [$buffer findITerm A]
  set net [$input getNet]
  set count 0
  while {[[ord::get_db_block] findInst clk_pad_${name}_$count] ne "NULL"} {
    incr count
  }
  # The net's name differs from the buffer's, since a Verilog netlist
  # cannot name a wire and a cell alike.
  set padded [clock_net clk_padnet_${name}_$count]
  $input disconnect
  $input connect $padded
  lassign [$buffer getLocation] x y
  add_buffer clk_pad_${name}_$count $master $x $y $net $padded
}

# Take out the pad next to a buffer
proc remove_pad {buffer} {
  set input [$buffer findITerm A]
  set padded [$input getNet]
  foreach iterm [$padded getITerms] {
    if {[$iterm isOutputSignal]} {
      set pad [$iterm getInst]
    }
  }
  if {![string match clk_pad_* [$pad getName]]} {
    return 0
  }
  set net [[$pad findITerm A] getNet]
  odb::dbInst_destroy $pad

  # Move every load of the padded net upstream, SRAM clock buffers too
  foreach iterm [$padded getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbNet_destroy $padded
  return 1
}

proc pad_count {name} {
  set count 0
  while {[[ord::get_db_block] findInst clk_pad_${name}_$count] ne "NULL"} {
    incr count
  }
  return $count
}

# Delay the top's tree as a whole
# The top's registers sit one subtree below their leaf, while a slice's
# sit its own tree behind its pin, so the top's tree is delayed by the
# difference on the shared line ahead of it. Pads there are common to
# every top register and add no skew under variation. They are trunk
# buffers, since a small pad ahead of the line's large input is slow.
set tolerance $::env(TOP_BALANCE_PS)
set means [tap_means $taps $slices]
set target 0.0
set top_sum 0.0
set top_count 0
dict for {name mean} $means {
  if {[string match u_slice* $name]} {
    set target [expr {max($target, $mean)}]
  } else {
    set top_sum [expr {$top_sum + $mean}]
    incr top_count
  }
}
set top_mean [expr {$top_sum / $top_count}]
# The top's own taps may aim earlier than the slices by a lead, for the
# extraction's lateness on the top's trees that this stage's estimate does
# not see (flat timing on route run 7: the top's registers 44.3 ps after
# the slices' mean at SS).
set lead $::env(TOP_REGISTER_LEAD_PS)
add_pad top $delay_buffer $::env(TOP_TRUNK_BUFFER)
estimate_parasitics -placement
set pad_delay [expr {max(1.0, [lindex [dict get [level_insertion $slices] slow top] 1] - $top_mean)}]
set shared [expr {int(round(($target - $lead - $top_mean) / $pad_delay)) - 1}]
for {set count 0} {$count < min($shared, $::env(TOP_PAD_LIMIT))} {incr count} {
  add_pad top $delay_buffer $::env(TOP_TRUNK_BUFFER)
}
if {$shared < 0} {
  remove_pad $delay_buffer
}
puts [format "cts: top tree delayed by %d pads of %.1f ps towards %.1f ps" [pad_count top] $pad_delay $target]

# Feed a late tap from the line ahead of its leaf buffer
# A tap with no pad left to take out is moved from the net of its leaf
# buffer to that buffer's input net, one line buffer earlier. The input
# net ends at the leaf buffer, beside the tap, so the tap adds its pin and
# no wire to it. Returns 1 if the tap was moved.
proc advance_tap {tap} {
  set input [$tap findITerm A]
  set driver ""
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^clk_top[we]+_buffer_} [$driver getName]]} {
    return 0
  }
  set net [[$driver findITerm A] getNet]
  set left [[$driver findITerm Y] getNet]

  # Keep the stub short. A tap fed from a line buffer far away gets a long
  # stub whose delay the placement estimate reads low: in the 89.1 um
  # north strip, centre taps moved 150 um back along the west line read up
  # to 100 ps later at FF on the global routes than here.
  set reach [expr {$::env(TOP_ADVANCE_REACH_UM) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  lassign [$tap getLocation] tap_x tap_y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] source_x source_y
      if {abs($source_x - $tap_x) + abs($source_y - $tap_y) > $reach} {
        return 0
      }
    }
  }
  $input disconnect
  $input connect $net
  puts "cts: tap [$tap getName] fed ahead of [$driver getName] from [$net getName]"

  # A leaf buffer left without loads is taken out with its net.
  if {[llength [$left getITerms]] == 1} {
    puts "cts: [$driver getName] has no load left and is removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $left
  }
  return 1
}

# Trim each tap against the same target
# A round adds as many pads as the lag surely needs, or takes one out
# where a tap runs late, until every tap is within the tolerance. A late
# tap with no pad is fed one line buffer earlier.
proc trim_taps {taps slices target tolerance lead} {
  for {set round 0} {$round < 10} {incr round} {
    estimate_parasitics -placement
    set means [tap_means $taps $slices]
    set changed 0
    dict for {name mean} $means {
      set off [expr {$target - ([string match u_slice* $name] ? 0.0 : $lead) - $mean}]
      if {$off > $tolerance / 2.0} {
        for {set count 0} {$count < max(1, int($off / $tolerance))} {incr count} {
          add_pad $name [dict get $taps $name]
        }
        incr changed
      } elseif {-$off > $tolerance / 2.0} {
        set tap [dict get $taps $name]
        if {[remove_pad $tap]} {
          incr changed
        } elseif {![string match u_slice* $name]} {
          incr changed [advance_tap $tap]
        }
      }
    }
    if {!$changed} {
      break
    }
  }
  return $means
}
set means [trim_taps $taps $slices $target $tolerance $lead]
dict for {name mean} $means {
  puts [format "cts: tap %s has %d pad buffers, mean %.1f ps against %.1f" $name [pad_count $name] $mean $target]
}
report_levels "cts: balanced" $slices

# Tree nets that carry the ungated clock below a tap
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

# Mean arrival of the top's registers by corner
proc top_means {slices} {
  set means {}
  dict for {corner figures} [level_insertion $slices] {
    dict set means $corner [lindex [dict get $figures top] 1]
  }
  return $means
}

# SRAM clock lead over the top's mean register arrival, by corner
proc sram_early {inst means} {
  set early {}
  dict for {corner arrival} [clock_arrivals [iterm_pin [$inst findITerm clk]]] {
    dict set early $corner [expr {[dict get $means $corner] - $arrival}]
  }
  return $early
}

# How far a clock lands outside the early window at each corner, with a
# small pull towards its middle
proc window_cost {early_by_corner low high} {
  set cost 0.0
  dict for {corner early} $early_by_corner {
    set cost [expr {$cost + max(0.0, $low - $early, $early - $high) + 0.01 * abs($early - ($low + $high) / 2.0)}]
  }
  return $cost
}

# Move an SRAM's tap buffer onto a tree net, next to the net's driver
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

# Hang each SRAM on the register tree, 40 to 60 ps early
# The macros' inputs need 50 ps of hold at every corner, so each SRAM gets
# a tap buffer on the ungated tree net that puts it in the window at both
# corners, and a clock buffer at its pin. The nets predicted best are each
# tried and measured.
set low $::env(TOP_SRAM_EARLY_MIN_PS)
set high $::env(TOP_SRAM_EARLY_MAX_PS)
# Candidates are the pad chains ahead of the flip-flop taps, which step
# the arrival by one pad at a time, the three last lines of the top's tree
# ahead of them, and the ungated nets below the taps. Only
# taps within reach of the SRAM are tried, since a long wire from a far
# tap costs more than the pads save.
proc sram_candidates {taps tap_x sram_x reach} {
  set candidates {}
  dict for {name tap} $taps {
    if {![string match flops_* $name] || abs([dict get $tap_x $name] - $sram_x) > $reach} {
      continue
    }
    set net [[$tap findITerm A] getNet]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || ![string match clk_pad_* [[$driver getInst] getName]]} {
        break
      }
      lappend candidates [list $net $driver]
      set net [[[$driver getInst] findITerm A] getNet]
    }

    # The leaf of the top's tree and the line ahead of it reach back
    # further, where a tap has few pads or none.
    for {set level 0} {$level < 3 && $driver ne "" && [string match clk_top* [[$driver getInst] getName]]} {incr level} {
      lappend candidates [list $net $driver]
      set net [[[$driver getInst] findITerm A] getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
    }
    set output [$tap findITerm Y]
    lappend candidates [list [$output getNet] $output]
    set candidates [concat $candidates [ungated_tree_nets [$output getNet]]]
  }
  return $candidates
}
set reach [expr {$::env(TOP_SRAM_REACH_UM) * $dbu}]
set index 0
set sram_buffers {}
foreach inst $srams {
  set output [clock_net sram_clk_$index]
  set feed_net [clock_net sram_clkfeed_$index]
  set pin_box [[$inst findITerm clk] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set candidates [sram_candidates $taps $tap_x $x $reach]

  # A small tap buffer beside the tree buffer drives the long wire to the
  # SRAM's clock buffer, so that the wire does not load the tree net.
  set tap [add_buffer sram_clktap_$index $::env(TOP_SRAM_TAP_BUFFER) $x $y [lindex $candidates 0 0] $feed_net]
  add_buffer sram_clkbuf_$index $::env(TOP_SRAM_CLOCK_BUFFER) $x $y $feed_net $output
  [$inst findITerm clk] connect $output
  lappend sram_buffers $tap
  incr index
}
foreach buffer $sram_buffers inst $srams {
  set candidates [sram_candidates $taps $tap_x [lindex [$inst getLocation] 0] $reach]
  feed $buffer [lindex [lindex $candidates 0] 0]
  estimate_parasitics -placement
  set means [top_means $slices]
  set current [sram_early $inst $means]
  set driver [clock_arrivals [iterm_pin [lindex [lindex $candidates 0] 1]]]

  # predict with the present buffer delay
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net output
    set arrivals [clock_arrivals [iterm_pin $output]]
    set predicted {}
    dict for {corner early} $current {
      dict set predicted $corner [expr {$early - ([dict get $arrivals $corner] - [dict get $driver $corner])}]
    }
    lappend ranked [list [window_cost $predicted $low $high] $net]
  }

  # try the best few
  set best ""
  foreach pick [lrange [lsort -real -index 0 $ranked] 0 [expr {$::env(TOP_SRAM_TRIES) - 1}]] {
    set net [lindex $pick 1]
    feed $buffer $net
    estimate_parasitics -placement
    set early [sram_early $inst $means]
    set cost [window_cost $early $low $high]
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

# Trim the taps again
# The SRAM tap buffers load the nets they hang on.
set means [trim_taps $taps $slices $target $tolerance $lead]
set pads [pad_count top]
dict for {name mean} $means {
  incr pads [pad_count $name]
  puts [format "cts: tap %s has %d pad buffers, mean %.1f ps against %.1f" $name [pad_count $name] $mean $target]
}
report_levels "cts: rebalanced" $slices

# Stop on any clock buffer left without a driver
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  set driven 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driven 1
      }
    }
    if {[llength [$net getBTerms]]} {
      set driven 1
    }
  }
  if {!$driven} {
    error "cts: [$inst getName] has no driver on its input"
  }
}

# Read the constraints again with the tree built, so that the port delays
# count from the register nearest the mean clock arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "cts: before repair, setup %.1f ps, hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

write_db $::env(DESIGN_DIR)/7_1_tree.odb

# count the instances before repair
set before [llength [$block getInsts]]

# Repair at both corners
# repair_design leaves nets held by case analysis alone, so the scan enable
# and test mode nets are freed for it: make signoff 3 found test_mode at
# the slice pins at up to 1,280 ps and scan_en at up to 277 ps against the
# views' 150 ps input limit. The modes' holds return before setup repair.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_constraints $::env(SDC_FILES)
set_propagated_clock [all_clocks]
# Hold is repaired with the scan enable and test mode free, so the shift
# paths between neighbouring chain flops get their buffers too.
# No gate cloning, so that repair never copies a clock gate off the tree.
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN_PS) -repair_tns 100 -skip_gate_cloning
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN_PS) -setup_margin $::env(TOP_SETUP_MARGIN_PS) \
  -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT)
read_constraints $::env(SDC_FILES)

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies
estimate_parasitics -placement

# report
set report [open $::env(DESIGN_DIR)/reports/7_cts.txt w]
report_levels "cts" $slices $report
report_levels "cts" $slices
set means [top_means $slices]
foreach inst $srams {
  set line "cts: [$inst getName] clock early by"
  dict for {corner time} [sram_early $inst $means] {
    append line [format " %.1f ps at %s" $time $corner]
  }
  puts $report $line
  puts $line
}
set summary [list \
  "setup_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]" \
  "tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]" \
  "hold_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]" \
  "trunk_buffers [llength $trunk_nets]" \
  "taps [dict size $taps]" \
  "pad_buffers $pads" \
  "instances_added [expr {[llength [$block getInsts]] - $before}]"]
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
