# Register port to a generic netlist

yosys -import

read_slang -D SYNTHESIS --top reg_port --ignore-assertions rtl/sync_2ff.sv rtl/reset_sync.sv $::env(PORT_RTL)
setattr -unset init
hierarchy -check -top reg_port
synth -top reg_port -flatten

# Keep two flip-flop kinds, so that the delay models stay few. Enables and
# synchronous resets become logic in front of D, where the input delay acts.
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01
opt_clean

# name each flip-flop after its register
yosys rename -wire {t:$_DFF_*}
tee -o $::env(PORT_STAT) stat
write_verilog -noattr -noexpr $::env(PORT_NETLIST)
