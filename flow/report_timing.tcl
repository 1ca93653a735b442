# Placed timing in one mode

source flow/libs.tcl
source flow/read_sdc.tcl
read_db $::env(TIMING_DB)
read_constraints $::env(SDC_FILES)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set mode $::env(TIMING_MODE)
set report $::env(DESIGN_DIR)/reports/5_timing_$mode.txt

# Every endpoint must be constrained and every clock defined.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set problems [string trim [utl::teeStringEnd]]

set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
sta::redirect_file_begin $report
puts "mode $mode"
puts "wns_ps [format %.1f [expr {min(0.0, $wns) * 1e12}]]"
puts "worst_slack_ps [format %.1f [expr {$wns * 1e12}]]"
puts "tns_ps [format %.1f [expr {$tns * 1e12}]]"
report_checks -path_delay max -group_path_count 10 -fields {fanout} -digits 1
sta::redirect_file_end
puts "timing: $mode worst setup slack [format %.1f [expr {$wns * 1e12}]] ps, tns [format %.1f [expr {$tns * 1e12}]] ps"

if {$problems ne ""} {
  error "timing: check_setup found problems in $mode"
}
