# Top decap and detailed routing

source flow/top_libs.tcl
source flow/read_sdc.tcl
source flow/top_common.tcl
read_db $::env(DESIGN_DIR)/8_1_grt.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(DESIGN_DIR)/reports
set top_layer $::env(TOP_MAX_LAYER)
set_routing_layers -signal $::env(TOP_SIGNAL_MIN_LAYER)-$top_layer \
  -clock $::env(TOP_CLOCK_MIN_LAYER)-$top_layer
estimate_parasitics -global_routing
set after [format "route: repaired: setup %.1f ps, tns %.1f ps, hold %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Put decap in the sparse bins of the north strip
# Decap goes in before detailed routing, so the router keeps clear of its
# M1 shapes. The whole free area is filled with it, plain fillers closing
# the gaps that no decap width fits, then everything but decap is taken
# out again, and decap too wherever the bin is dense or lies beside or
# below the slices.
set slice_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TOP_SLICE_MASTER)} {
    set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}]
  }
}
set bin [expr {int($::env(TOP_DECAP_BIN_UM) * $dbu)}]
set used {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  lassign [$inst getLocation] x y
  set key "[expr {$x / $bin}] [expr {$y / $bin}]"
  if {![dict exists $used $key]} {
    dict set used $key 0.0
  }
  dict set used $key [expr {[dict get $used $key] + double([$master getWidth]) * [$master getHeight]}]
}
filler_placement -prefix DECAP_ [concat $::env(TOP_DECAP_CELLS) $::env(TOP_FILL_CELLS)]
set kept 0
set removed 0
foreach inst [$block getInsts] {
  if {![string match DECAP_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set key "[expr {$x / $bin}] [expr {$y / $bin}]"
  set density [expr {[dict exists $used $key] ? [dict get $used $key] / (double($bin) * $bin) : 0.0}]
  if {$y < $slice_top || $density > $::env(TOP_DECAP_MAX_DENSITY)
      || ![string match DECAP* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  } else {
    incr kept
  }
}
global_connect
check_supplies
puts "route: $kept decap cells kept in the north strip, $removed taken out"

# Detailed routing takes most of the stage, so it starts only when setup
# between registers is within reach of the extracted result and hold is
# met. Port paths are gated by hold only, because the scan outputs carry
# a half-period budget in the core-speed modes that the slices' chain
# ends at the east cannot meet.
proc internal_setup {} {
  set worst ""
  foreach path [find_timing_paths -from [all_registers] -to [all_registers] -path_delay max -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? 0.0 : $worst}]
}
set setup [internal_setup]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "route: setup between registers %.1f ps" $setup]
if {$setup < -$::env(TOP_ROUTE_SETUP_GATE_PS) || $hold < -$::env(TOP_ROUTE_HOLD_GATE_PS)} {
  error "route: timing too far from closure for detailed routing ($after)"
}

# detailed route
detailed_route -output_drc $reports/8_route_drc.rpt -output_maze $reports/8_route_maze.log \
  -droute_end_iter $::env(TOP_DROUTE_END_ITER) -verbose 1

# violations left by the router
set violations 0
if {[file exists $reports/8_route_drc.rpt]} {
  set handle [open $reports/8_route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
}

set handle [open $reports/8_route.txt w]
puts $handle $after
puts $handle "route: decap cells $kept"
puts $handle "route: detailed route violations $violations"
close $handle
puts "route: detailed route violations $violations"

write_db $::env(DESIGN_DIR)/8_route.odb
if {$violations != 0} {
  error "route: $violations violations left after detailed routing"
}
