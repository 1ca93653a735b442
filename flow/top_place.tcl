# Top repair and detailed placement

source flow/libs.tcl
source flow/read_sdc.tcl
source flow/top_common.tcl
read_db $::env(DESIGN_DIR)/5_2_stitch.odb

# Rename the nets that kept a port's name without the port
# remove_buffers merges an output port's buffer into the driver's net and
# gives it the port's name: the tie that held scan_out[9:8] low became the
# net scan_out[8]. The stitch then moves the port to the chain's last flop,
# and a netlist would still write the tie's net as the port bit, so that
# the port had two drivers and the tie's loads read the chain.
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  set term [[ord::get_db_block] findBTerm $name]
  if { $term ne "NULL" && [$term getNet] ne $net } {
    set free_name "port_free_[regsub -all {[^A-Za-z0-9_]} $name _]"
    $net rename $free_name
    puts "place: net $name is not on its port, renamed $free_name"
  }
}
read_constraints $::env(SDC_FILES)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(FLOW_DONT_USE)
set_routing_layers -signal $::env(TOP_SIGNAL_MIN_LAYER)-$::env(TOP_MAX_LAYER)
estimate_parasitics -placement

# Free the test inputs
# Repair skips nets held by case analysis, so the scan enable and test mode
# trees would stay unbuffered. The holds return before setup repair.
unset_case_analysis [get_ports {scan_en test_mode}]

# Buffer the ports into the edge strips
buffer_ports

# Buffer any input that buffer_ports skipped
# Every switching port needs its own buffer at the edge.
foreach term [[ord::get_db_block] getBTerms] {
  set net [$term getNet]
  if { [$term getIoType] ne "INPUT" || [$term getSigType] ne "SIGNAL" || $net eq "NULL" } {
    continue
  }
  set loads [$net getITerms]
  set first [lindex $loads 0]
  if { [llength $loads] == 1 && [string match BUF* [[[$first getInst] getMaster] getName]] } {
    continue
  }
  if { [llength $loads] > 0 && [$term getName] ni {clk clk_reg} } {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name input_[$term getName]
  }
}

# Build the scan enable tree (flow/scan_enable_tree.tcl) ahead of
# repair_design, which would lay the enable's 3,000 loads across the die
# out as a chain of repeaters: leaf buffers on up to 24 loads within 50 um,
# then up to 8 of those within 150 um, up to 6 within 400 um and up to 4
# across the die, and a root beside the port's buffer, with a repeater every
# 120 um on longer connections. The four slice pins are loads like any other.
source flow/scan_enable_tree.tcl
scan_enable_tree scan_en {
  {BUFx4_ASAP7_75t_L 24 50}
  {BUFx8_ASAP7_75t_L 8 150}
  {BUFx12_ASAP7_75t_L 6 400}
  {BUFx12_ASAP7_75t_L 4 1200}
} BUFx12_ASAP7_75t_L 120 BUFx8_ASAP7_75t_L

# Repair slew, capacitance and fanout
repair_design

# Repair setup in the mode
read_constraints $::env(SDC_FILES)
estimate_parasitics -placement
repair_timing -setup -setup_margin 0

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies

write_db $::env(DESIGN_DIR)/5_place.odb
