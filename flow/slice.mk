# Slice flow settings

SLICE_TOP = encap_slice
SLICE_DIR = $(BUILD)/encap_slice

# synthesis
SLICE_RTL = $(addprefix rtl/,encap_pkg.sv encap_slice.sv slice_bcast.sv slice_resolve.sv \
  slice_fetch.sv mbist_ctrl.sv sram_256x128.sv sram_256x64.sv sync_2ff.sv reset_sync.sv)
SLICE_PERIOD_PS = 833
SLICE_MACROS = fakeram_256x128 fakeram_256x64
SLICE_ICG_MIN_FLOPS = 4

# floorplan
SLICE_UTILIZATION = 48
SLICE_CHANNEL_UM = 7.0
SLICE_STACK_GAP_UM = 1.0
SLICE_HALO_UM = 1.0
SLICE_CORE_MARGIN_UM = 1.08
SLICE_PIN_LAYER = M5
SLICE_PIN_PITCH_TRACKS = 3

# scan
SLICE_SCAN_CHAINS = 8
SLICE_SCAN_MAX_FLOPS = 3000

# placement
SLICE_PLACE_DENSITY = 0.62
SLICE_MODES = func mbist

# clock tree
# The tree is laid by script (flow/clock_tree.tcl): a root and spine
# buffers at the clk pin, one spine wire to each region of clock gates,
# a driver beside each gate with wide leaves, middle buffers on groups of
# leaves, leaf buffers on clusters of registers, and pads on the early
# branches. Clock wires are estimated with the kit's M6 figures across
# and M5's up and down, kohm and fF per um.
SLICE_CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
SLICE_CLOCK_SPINE_BUFFER = BUFx16f_ASAP7_75t_SL
SLICE_CLOCK_SPINE_BRANCHES = 4
SLICE_CLOCK_SPINE_SPAN_UM = 60
SLICE_CLOCK_GATE = ICGx2_ASAP7_75t_SL
SLICE_CLOCK_DRIVER_BUFFER = BUFx16f_ASAP7_75t_SL
SLICE_CLOCK_MIDDLE_BUFFER = BUFx12_ASAP7_75t_SL
SLICE_CLOCK_MIDDLE_LEAVES = 8
SLICE_CLOCK_MIDDLE_SPAN_UM = 50
SLICE_CLOCK_LEAF_BUFFER = BUFx8_ASAP7_75t_SL
SLICE_CLOCK_LEAF_SINKS = 20
SLICE_CLOCK_LEAF_SPAN_UM = 40
SLICE_CLOCK_PAD_BUFFER = BUFx2_ASAP7_75t_SL
SLICE_CLOCK_PAD_PS = 20
SLICE_CLOCK_H_RES = 0.0118619
SLICE_CLOCK_H_CAP = 0.176146
SLICE_CLOCK_V_RES = 0.0193005
SLICE_CLOCK_V_CAP = 0.171593
SLICE_CLOCK_MIN_LAYER = M5
SLICE_SRAM_EARLY_MIN_PS = 40
SLICE_SRAM_EARLY_MAX_PS = 60
SLICE_SRAM_EARLY_SLOW_MAX_PS = 90
SLICE_SRAM_TRIES = 3
SLICE_SRAM_TAP_BUFFER = BUFx4_ASAP7_75t_SL
SLICE_SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_SL
SLICE_SETUP_MARGIN_PS = 25
SLICE_HOLD_MARGIN_PS = 10
SLICE_SLEW_MARGIN_PCT = 40

# routing
SLICE_MIN_LAYER = M1
SLICE_SIGNAL_MIN_LAYER = M2
SLICE_MAX_LAYER = M6
SLICE_LAYER_ADJUSTMENT = 0.25
SLICE_ROUTE_SETUP_GATE_PS = 40
SLICE_ROUTE_HOLD_GATE_PS = 5
SLICE_DROUTE_END_ITER = 30

# timing ECO on the routed database
# The ECO routes every net again, so its setup margin allows for the new
# routes on top of the 10 ps first used.
SLICE_ECO_SETUP_MARGIN_PS = 20
SLICE_ECO_HOLD_MARGIN_PS = 8

# threshold voltage swaps on the routed database: the setup margin kept on
# a path whose cell slows for hold, and the hold margin sought, ps. The
# slice's worst hold paths are scan links from a register's QN straight to
# the next SI with no cell between, so a launch register may be swapped
# too: on make signoff 8's routed slice that took hold at FF from +2.3 to
# +5.0 ps with setup unchanged (runs/slice_swap_2.rst).
SLICE_SWAP_SETUP_MARGIN_PS = 15
SLICE_SWAP_HOLD_MARGIN_PS = 5
# setup sought by swapping data path cells to the next faster flavour
# first, while each path through a swapped cell keeps the hold margin
SLICE_SWAP_SETUP_TARGET_PS = 40

# final, from the routed database
# The timing ECO (8_eco.odb) repairs on the extracted wires and then routes
# every net again on a global route of its own. On the build of commit
# ecde1ac it took setup from +38.4 ps to -59.0 ps at SS: the new routes of
# the north input bcast_valid gave its two wire buffers 68.6 and 96.1 ps
# (runs/slice_eco_2.rst). The final database therefore comes from the
# routed one by threshold voltage swaps alone (8_swap.odb), which keep every
# wire: on the routed database of commit 4f367fb they took hold from -1.9
# to +2.6 ps at FF and cleared the last slew pin, with setup unchanged
# (runs/slice_swap_1.rst).
SLICE_FINAL_SOURCE = 8_swap.odb
SLICE_FILL_CELLS = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
