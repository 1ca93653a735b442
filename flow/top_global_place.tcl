# Top global placement

source flow/libs.tcl
source flow/read_sdc.tcl
read_db $::env(DESIGN_DIR)/4_scan.odb
read_constraints $::env(SDC_FILES)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $::env(TOP_SIGNAL_MIN_LAYER)-$::env(TOP_MAX_LAYER)

# Drop the synthesis buffers, so that repair sizes the trees to the placement.
remove_buffers

# Fence the register port beside its pins
# Its holding and capture registers otherwise split between the pins and
# the strip's centre, and the tree builder then copies their clock gates
# to reach both groups. The fence leaves the west margin to the trunk.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip_bottom 0
set area 0.0
set members {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TOP_SLICE_MASTER)} {
    set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
  } elseif {[string match u_reg_port.* [$inst getName]]} {
    lappend members $inst
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
}
set pin_ys {}
foreach term [$block getBTerms] {
  if {[string match reg_* [$term getName]]} {
    lappend pin_ys [[$term getBBox] yMin]
  }
}
set side [expr {int(ceil(sqrt($area / $::env(TOP_FENCE_DENSITY))))}]
set fence_left [expr {[$core xMin] + int($::env(TOP_FENCE_GAP_UM) * $dbu)}]
set centre_y [expr {[tcl::mathop::+ {*}$pin_ys] / [llength $pin_ys]}]
set fence_bottom [expr {max($strip_bottom + int($::env(TOP_FENCE_GAP_UM) * $dbu), min($centre_y - $side / 2, [$core yMax] - $side))}]
set region [odb::dbRegion_create $block reg_port_fence]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $fence_left $fence_bottom [expr {$fence_left + $side}] [expr {$fence_bottom + $side}]
set group [odb::dbGroup_create $region reg_port_fence]
foreach inst $members {
  $group addInst $inst
}
puts [format "place: register port fenced, %d cells in a %.1f um square at x %.1f um, y %.1f um" [llength $members] \
  [expr {double($side) / $dbu}] [expr {double($fence_left) / $dbu}] [expr {double($fence_bottom) / $dbu}]]

# Fence each slice's boundary registers above the middle of its bus pins
# The registers drive the slice's north pins with half the period, so each
# copy stays over its own slice rather than near the bus source. A fence
# as wide as the pins and one row high made global placement diverge.
# The slices are taken in the order of their names: sorting the object
# handles themselves would order them by memory address, which changes
# from run to run.
set slices [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $::env(TOP_SLICE_MASTER) ? $inst : [continue]}}]
foreach slice [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices] {
  set index [string index [$slice getName] end]
  set low ""
  set high ""
  foreach iterm [$slice getITerms] {
    if {[string match bcast_* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set low [expr {$low eq "" ? [$box xMin] : min($low, [$box xMin])}]
      set high [expr {$high eq "" ? [$box xMax] : max($high, [$box xMax])}]
    }
  }
  set area 0.0
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp {^g_pipe\\?\[(\d)\\?\]\.u_bcast_pipe\.} [$inst getName] -> copy] && $copy == $index} {
      lappend members $inst
      set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }
  }
  set height [expr {int($::env(TOP_PIPE_FENCE_HEIGHT_UM) * $dbu)}]
  set width [expr {int(ceil($area / $::env(TOP_FENCE_DENSITY) / $height))}]
  set left [expr {($low + $high - $width) / 2}]
  set bottom [expr {$strip_bottom + int($::env(TOP_FENCE_GAP_UM) * $dbu)}]
  set region [odb::dbRegion_create $block pipe_fence_$index]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]
  set group [odb::dbGroup_create $region pipe_fence_$index]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "place: slice %s boundary registers fenced, %d cells in %.1f x %.1f um at x %.1f um" $index \
    [llength $members] [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [expr {double($left) / $dbu}]]
}

# Place the cells around the fixed slices and memories
global_placement -timing_driven -density $::env(TOP_PLACE_DENSITY)

write_db $::env(DESIGN_DIR)/5_1_global_place.odb
