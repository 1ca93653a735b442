# Scan enable tree
#
# scan_en reaches every scan flip-flop's SE pin, every clock gate's SE pin
# and the SRAM wrappers' test inputs. Left to repair_design, a net of
# thousands of loads becomes a chain of repeaters, one load group after
# another, whose far end is nanoseconds from the port. This builds a tree by
# levels instead, as the clock trees are built: leaf buffers on clusters of
# loads, then buffers on clusters of those, up to one root beside the port's
# buffer. Every load passes the same number of levels, and a connection
# longer than a segment gets repeaters along its way.

source flow/clock_gates.tcl
source flow/clock_tree.tcl

# Place a buffer with its centre at x y (um), returning it
proc scan_enable_buffer {master_name name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "scan enable tree: no master $master_name"
  }
  set buffer [odb::dbInst_create $block $master $name]
  set left [expr {int($x * $dbu) - [$master getWidth] / 2}]
  set bottom [expr {int($y * $dbu) - [$master getHeight] / 2}]
  $buffer setLocation [expr {max(0, $left)}] [expr {max(0, $bottom)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Move an input pin at x y (um) onto a net driven from driver_x driver_y,
# with repeaters spread evenly along the way wherever the distance is more
# than one segment. Returns the number of repeaters.
proc scan_enable_reach {net driver_x driver_y iterm x y segment_um repeater name} {
  set block [ord::get_db_block]
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  set count [expr {int(ceil($distance / $segment_um)) - 1}]
  set current $net
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    set rx [expr {$driver_x + $fraction * ($x - $driver_x)}]
    set ry [expr {$driver_y + $fraction * ($y - $driver_y)}]
    set buffer [scan_enable_buffer $repeater ${name}_$index $rx $ry]
    [$buffer findITerm A] connect $current
    set current [odb::dbNet_create $block ${name}_${index}_net]
    [$buffer findITerm Y] connect $current
  }
  $iterm disconnect
  $iterm connect $current
  return [expr {max(0, $count)}]
}

# Build the tree below the buffer that buffer_ports put on an input port.
# levels is a list of {master size span_um}, from the leaves up: each level
# splits the pins below it into groups of at most size pins within a box of
# at most span_um half perimeter, and drives each group from a buffer at
# its centre. A root buffer of root_master beside the port's buffer drives
# the top level. Returns the number of buffers added.
proc scan_enable_tree {port levels root_master segment_um repeater} {
  set block [ord::get_db_block]
  set term [$block findBTerm $port]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "scan enable tree: no net on port $port"
  }
  set port_net [$term getNet]
  set loads [$port_net getITerms]
  set port_buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    error "scan enable tree: $port does not drive one port buffer"
  }
  set net [[$port_buffer findITerm Y] getNet]
  lassign [pin_xy [$port_buffer findITerm Y]] port_x port_y

  # every input pin that the port's buffer drives
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [list $iterm {*}[pin_xy $iterm]]
    }
  }
  puts "scan enable tree: $port drives [llength $items] pins"

  set added 0
  set level 0
  foreach {master size span_um} [concat {*}$levels] {
    if {[llength $items] <= 1} {
      break
    }
    set next {}
    set index 0
    set repeaters 0
    foreach group [split_groups $items $size $span_um] {
      lassign [group_centre $group] cx cy
      set name scan_enable_${level}_$index
      set buffer [scan_enable_buffer $master $name $cx $cy]
      set out [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm Y] connect $out
      set reach 0
      foreach item $group {
        lassign $item iterm x y
        incr repeaters [scan_enable_reach $out $cx $cy $iterm $x $y $segment_um $repeater ${name}_reach_[incr reach]]
      }
      lappend next [list [$buffer findITerm A] $cx $cy]
      incr index
    }
    puts "scan enable tree: level $level, $index buffers $master on groups of up to $size within $span_um um, $repeaters repeaters"
    incr added [expr {$index + $repeaters}]
    set items $next
    incr level
  }

  # the root, beside the port's buffer
  set root [scan_enable_buffer $root_master scan_enable_root $port_x $port_y]
  set out [odb::dbNet_create $block scan_enable_root_net]
  [$root findITerm Y] connect $out
  set repeaters 0
  set reach 0
  foreach item $items {
    lassign $item iterm x y
    incr repeaters [scan_enable_reach $out $port_x $port_y $iterm $x $y $segment_um $repeater scan_enable_root_reach_[incr reach]]
  }
  [$root findITerm A] connect $net
  puts "scan enable tree: root $root_master drives [llength $items] pins, $repeaters repeaters"
  incr added [expr {1 + $repeaters}]
  puts "scan enable tree: $added buffers"
  return $added
}
