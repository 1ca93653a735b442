# Kit and macro views

# The kit's Liberty has timing groups on output pins, which are harmless.
suppress_message STA 1212

read_lef $::env(FLOW_TECH_LEF)
foreach lef [concat $::env(FLOW_CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
set_thread_count $::env(FLOW_THREADS)
