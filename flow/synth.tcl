# Synthesis

yosys -import

set top $::env(SYNTH_TOP)
set period $::env(SYNTH_PERIOD_PS)
set output $::env(SYNTH_OUTPUT)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set lib_args {}
foreach lib $::env(SYNTH_LIBS) {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}

# read cell and macro views
foreach lib [concat $::env(SYNTH_LIBS) $::env(SYNTH_MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# read the RTL with the clock gate wrapper mapped to a kit cell
read_slang -D SYNTHESIS --top $top --ignore-assertions --keep-hierarchy {*}$::env(SYNTH_RTL) {*}$::env(SYNTH_CELL_MAPS)
setattr -unset init
hierarchy -check -top $top

# Keep the SRAM wrappers apart until the end, so that their test muxes are
# mapped on their own and stay the only test cell on every macro input.
setattr -mod -set keep_hierarchy 1 sram_*

# Keep the slice boundary registers apart until the end. Flattened, the
# four copies of each register read the same inputs and merge into one,
# which then drives all four slices across the die.
setattr -mod -set keep_hierarchy 1 bcast_pipe*

# generic synthesis without the adder map
synth -top $top -flatten -noabc
yosys rename -wire
opt -purge

# Gate registers that share an enable. SE is tied low here and moved to
# scan_en by the scan stage, because the netlist has no scan wiring yet.
clockgate -pos $::env(SYNTH_ICG) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(SYNTH_ICG_MIN_FLOPS)

# map registers
dfflibmap -liberty $::env(SYNTH_DFF_LIB) {*}$dont_use_args
opt

# Map each test multiplexer of the SRAM wrappers to one AO22 cell, so that
# a functional register reaches every macro input through one test cell.
techmap -map flow/cells/test_mux.v sram_*
opt_merge

# map logic for the core clock
setundef -zero
set constraints [file join $reports abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(SYNTH_DRIVER)"
puts $handle "set_load $::env(SYNTH_LOAD_FF)"
close $handle
abc -D $period {*}$lib_args {*}$dont_use_args -constr $constraints

# flatten the wrappers after mapping, then clean up and tie constants
setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(SYNTH_TIEHI) -locell {*}$::env(SYNTH_TIELO)
insbuf -buf {*}$::env(SYNTH_BUFFER)

# report and write
tee -o [file join $reports synth_check.txt] check -mapped
tee -o [file join $reports synth_stat.txt] stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $output
