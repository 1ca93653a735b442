# Clock buffer line on a routed trunk

# Read the kit views
suppress_message STA 1212
read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}

# Take the case settings
set out $::env(LINE_DIR)
set buffer $::env(LINE_BUFFER)
set load $::env(LINE_LOAD)
set stages $::env(LINE_STAGES)
set spacing $::env(LINE_SPACING_UM)
set layer $::env(LINE_LAYER)
set width $::env(LINE_WIDTH)
set vertical [expr {$layer eq "M7"}]
file mkdir $out

# Write the line netlist
# Stage 0 only sets a buffer's slew into stage 1, where the measured line
# starts. The load buffer sits one spacing past the last stage, so the last
# measured net is loaded like every other.
set handle [open $out/clock_line.v w]
puts $handle "module clock_line (clk_in);"
puts $handle "  input clk_in;"
for {set stage 1} {$stage <= $stages + 1} {incr stage} {
  puts $handle "  wire line_$stage;"
}
puts $handle "  $buffer stage_0 (.A(clk_in), .Y(line_1));"
for {set stage 1} {$stage < $stages} {incr stage} {
  puts $handle "  $buffer stage_$stage (.A(line_$stage), .Y(line_[expr {$stage + 1}]));"
}
puts $handle "  $load stage_$stages (.A(line_$stages), .Y(line_[expr {$stages + 1}]));"
puts $handle "endmodule"
close $handle
read_verilog $out/clock_line.v
link_design clock_line

# Size the die around the run
set margin 20.0
set across 30.0
set along [expr {2 * $margin + $stages * $spacing}]
if {$vertical} {
  set die_width $across
  set die_height $along
} else {
  set die_width $along
  set die_height $across
}
set edge 2.16
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge $edge [expr {$die_width - $edge}] [expr {$die_height - $edge}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Place the stages midway between two strap pairs of the run's layer
# The straps follow the top's grid. A line under a strap pair cannot
# reach its layer above the pins, and the router then runs it on M4.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {$vertical} {
  set strap_offset 2.0
  set strap_width 0.544
  set strap_gap 0.48
  set strap_pitch 10.8
  set track_offset 0.016
} else {
  set strap_offset 1.504
  set strap_width 0.288
  set strap_gap 0.096
  set strap_pitch 4.32
  set track_offset 0.016
}
set gap_middle [expr {$edge + $strap_offset + $strap_width + $strap_gap / 2 + $strap_pitch / 2}]
set line_offset [expr {$gap_middle + floor(($across / 2 - $gap_middle) / $strap_pitch) * $strap_pitch}]
set line_offset [expr {$track_offset + round(($line_offset - $track_offset) / 0.064) * 0.064}]
for {set stage 0} {$stage <= $stages} {incr stage} {
  set offset [expr {$margin + $stage * $spacing}]
  if {$vertical} {
    set location [list $line_offset $offset]
  } else {
    set location [list $offset $line_offset]
  }
  place_inst -name stage_$stage -location $location -status PLACED
}
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  $inst setPlacementStatus FIRM
}

# Place the input pin on the run's layer and track
# The pin is as wide as the rule's wire, since a narrower pin leaves
# rect-only markers where the wire joins it.
set pin_width [expr {$width * 0.032}]
if {$vertical} {
  place_pin -pin_name clk_in -layer M7 -location [list $line_offset 0.2] -pin_size [list $pin_width 0.4]
} else {
  place_pin -pin_name clk_in -layer M6 -location [list 0.2 $line_offset] -pin_size [list 0.4 $pin_width]
}

# Build the top's straps from M5 to M7
# The cell rails are left out, since they only slow the detailed router
# and sit four layers below the line.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
pdngen

# Mark the line's nets as clock and give them the rule
create_clock -name line -period 1000 [get_ports clk_in]
create_ndr -name line_rule -width "M6:M7 *$width" -spacing {M6:M7 *2}
set line_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  $net setSigType CLOCK
  assign_ndr -ndr line_rule -net [$net getName]
  lappend line_nets $net
}

# Route the line
set_routing_layers -signal M2-M7 -clock M6-M7
global_route -verbose
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 20 -verbose 0
set violations 0
if {[file exists $out/route_drc.rpt]} {
  set handle [open $out/route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
puts "clock_line: detailed route violations $violations"
write_db $out/clock_line.odb

# Sum the wire by net, layer and width
# The decoder gives a segment's width through the rule opcode that follows
# its path, so a segment without one has the layer's default width.
set handle [open $out/wires.txt w]
puts $handle "violations $violations"
foreach net $line_nets {
  set decoder [odb::dbWireDecoder]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "clock_line: net [$net getName] has no routed wire"
  }
  set lengths [dict create]
  set last {}
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set wire_layer [$decoder getLayer]
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set segment_width [$wire_layer getWidth]
      set last {}
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set segment_width [[$decoder getRule] getWidth]
    } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      set segment_width [$wire_layer getWidth]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {$last ne {} && [$wire_layer getName] eq $last_layer} {
        set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr lengths "[$wire_layer getName] [format %.3f [expr {double($segment_width) / $dbu}]]" $length
      }
      set last $point
      set last_layer [$wire_layer getName]
    }
  }
  dict for {key length} $lengths {
    puts $handle "wire [$net getName] $key [format %.2f [expr {double($length) / $dbu}]]"
  }
}
close $handle

# Record where each stage sits
set handle [open $out/stages.txt w]
for {set stage 0} {$stage <= $stages} {incr stage} {
  set box [[$block findInst stage_$stage] getBBox]
  puts $handle [format "stage_%d %.3f %.3f" $stage \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $handle

# Extract with the kit's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/clock_line.spef
write_verilog $out/clock_line_routed.v
write_def $out/clock_line.def
if {$violations != 0} {
  error "clock_line: $violations violations left after detailed routing"
}
