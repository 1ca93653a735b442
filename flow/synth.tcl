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
read_slang -D SYNTHESIS --top $top --ignore-assertions {*}$::env(SYNTH_RTL) {*}$::env(SYNTH_CELL_MAPS)
setattr -unset init
hierarchy -check -top $top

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

# map logic for the core clock
setundef -zero
set constraints [file join $reports abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(SYNTH_DRIVER)"
puts $handle "set_load $::env(SYNTH_LOAD_FF)"
close $handle
abc -D $period {*}$lib_args {*}$dont_use_args -constr $constraints

# clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(SYNTH_TIEHI) -locell {*}$::env(SYNTH_TIELO)
insbuf -buf {*}$::env(SYNTH_BUFFER)

# report and write
tee -o [file join $reports synth_check.txt] check -mapped
tee -o [file join $reports synth_stat.txt] stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $output
