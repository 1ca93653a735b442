# Top placed timing

source flow/libs.tcl
source flow/read_sdc.tcl
read_db $::env(TIMING_DB)
read_constraints $::env(SDC_FILES)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(TOP_SIGNAL_MIN_LAYER)-$::env(TOP_MAX_LAYER) \
  -clock $::env(TOP_SIGNAL_MIN_LAYER)-$::env(TOP_MAX_LAYER)
estimate_parasitics -placement
set mode $::env(TIMING_MODE)
set report $::env(DESIGN_DIR)/reports/5_timing_$mode.txt

# Fail on unconstrained endpoints
if { ![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops] } {
  error "timing: $mode has unconstrained endpoints or clocking faults"
}

# Summarize slack
set wns [sta::format_time [sta::worst_slack_cmd max] 1]
set tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
set hold [sta::format_time [sta::worst_slack_cmd min] 1]
puts "timing: $mode setup WNS $wns ps, TNS $tns ps, hold WNS $hold ps"
set handle [open $report w]
puts $handle "mode $mode"
puts $handle "setup_wns_ps $wns"
puts $handle "setup_tns_ps $tns"
puts $handle "hold_wns_ps $hold"

# List failing paths with their depth
puts $handle "# slack_ps depth start end"
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
  set start [get_property $path startpoint]
  set depth [expr {[$start is_top_level_port] ? 0 : -1}]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { ![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output" } {
      incr depth
    }
  }
  set slack [format %.1f [get_property $path slack]]
  puts $handle "$slack $depth [get_full_name $start] [get_full_name [get_property $path endpoint]]"
}
close $handle

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
