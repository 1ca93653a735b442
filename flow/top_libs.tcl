# Kit, macro and slice views at the slow and fast corners

# The kit's Liberty has timing groups on output pins, which are harmless.
# The SRAM views are typical only, so one file serves both corners.
suppress_message STA 1212
suppress_message STA 1140

read_lef $::env(FLOW_TECH_LEF)
foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
  read_lef $lef
}

# slow for setup, fast for hold, both checked for both
define_corners slow fast
foreach lib $::env(FLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_LIBS_FAST) {
  read_liberty -corner fast $lib
}
set_thread_count $::env(FLOW_THREADS)
