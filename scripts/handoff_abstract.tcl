# Hand-off abstract, netlist and parasitics

set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)
puts "handoff: $level abstract, netlist and parasitics from $::env(HANDOFF_SOURCE)"

# Read the final database
read_db $::env(HANDOFF_SOURCE)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "handoff: $::env(HANDOFF_SOURCE) holds [$block getName], not $level"
}

# Write the abstract
write_abstract_lef -bloat_occupied_layers $out/$level.lef
puts "handoff: wrote $out/$level.lef"

# Write the netlist without fillers and taps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$level.v
puts "handoff: wrote $out/$level.v"

# Extract as the final stage does
# The kit has one set of rules, so this one extraction serves every corner.
# It comes last because extraction drops the router's patches from the
# database in memory.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$level.spef
puts "handoff: wrote $out/$level.spef"
