# Slice timing ECO on the routed database

source flow/slice_libs.tcl
source flow/read_sdc.tcl
source flow/check_supply.tcl
read_db $::env(DESIGN_DIR)/8_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set block [ord::get_db_block]
set reports $::env(DESIGN_DIR)/reports

proc slack_line {stage} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  return [format "%s: setup %.1f ps, tns %.1f ps, hold %.1f ps" $stage $setup $tns $hold]
}

# time on the extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(DESIGN_DIR)/8_route.spef
read_spef -corner slow $::env(DESIGN_DIR)/8_route.spef
read_spef -corner fast $::env(DESIGN_DIR)/8_route.spef

# The constraints are read on the extracted wires, as in the final report.
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC finds when it is read: read before extraction, that
# register came from unloaded clock wires, and the stage saw +18.3 ps on
# the input bcast_kind[1] where the final report and sign-off saw -8.8
# and -7.2 ps on the same database.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILES)
set_propagated_clock [all_clocks]
set before [slack_line "eco: extracted"]
puts $before

# Lock the routed cells, so that legalization moves only what repair adds
# or resizes.
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# repair slew, setup and hold on the extracted parasitics
set_routing_layers -signal $::env(SLICE_SIGNAL_MIN_LAYER)-$::env(SLICE_MAX_LAYER) \
  -clock $::env(SLICE_CLOCK_MIN_LAYER)-$::env(SLICE_MAX_LAYER)
global_route -start_incremental
repair_design -slew_margin $::env(SLICE_SLEW_MARGIN_PCT) -cap_margin $::env(SLICE_SLEW_MARGIN_PCT)
repair_timing -setup -setup_margin $::env(SLICE_ECO_SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $::env(SLICE_ECO_HOLD_MARGIN_PS) -setup_margin $::env(SLICE_ECO_SETUP_MARGIN_PS)

# resized cells may move too
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [lindex [dict get $routed [$inst getName]] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Count the nets whose pins were added, resized or moved.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [dict get $routed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [dict size $touched] nets with changed pins"
global_route -end_incremental -congestion_report_file $reports/8_eco_congestion.rpt
check_placement -verbose
global_connect
check_supply eco

# Take the wires off every signal and clock net and route them all again
# on the global routes. With only the changed nets' wires taken off, the
# router found 4,204 nets broken that had kept theirs ('pin not visited',
# then DRT-0206), and before that crashed after 'checkConnectivity break'
# on input port nets (runs/slice_eco_1.rst).
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco: wires taken off $cleared nets"

# Route the touched nets
# The router can stop with DRT-1231 on a pin without an access point, on a
# net that was not touched. Each such net loses its wires too, and the
# router runs again.
proc pin_nets {log} {
  set found {}
  foreach {line name} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log] {
    set slash [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no instance for pin $name"
    }
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL"} {
      dict set found [$net getName] $net
    }
  }
  return $found
}
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/8_eco_drc.rpt \
    -droute_end_iter $::env(SLICE_DROUTE_END_ITER) -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set blocked [pin_nets $log]
  if {$attempt == 3 || ![dict size $blocked]} {
    error "eco: detailed routing failed: $message"
  }
  dict for {name net} $blocked {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: attempt $attempt stopped on [dict size $blocked] pins without access, [join [dict keys $blocked]] routed again"
}
set violations 0
if {[file exists $reports/8_eco_drc.rpt]} {
  set handle [open $reports/8_eco_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
}

set handle [open $reports/8_eco.txt w]
puts $handle $before
puts $handle "eco: [dict size $touched] nets with changed pins, $cleared nets routed again"
puts $handle "eco: detailed route violations $violations"
close $handle
puts "eco: detailed route violations $violations"

write_db $::env(DESIGN_DIR)/8_eco.odb
if {$violations != 0} {
  error "eco: $violations violations left after detailed routing"
}
