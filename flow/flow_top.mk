# Top flow settings and stages

TOP_DESIGN = encap_table
TOP_DIR = $(BUILD)/encap_table
# Threads are pinned at the counts of make signoff 4, so that a rebuild
# runs each stage as that run did: stages up to the clock tree at
# TOP_THREADS, global route, detailed route, swaps and the final stage at
# TOP_ROUTE_THREADS.
TOP_THREADS ?= 4
TOP_ROUTE_THREADS ?= 10

# slice views
# The top reads the routed slice's hand-off views. With TOP_SLICE_STAGE =
# place, views of the placed slice are written here instead, so that the
# top can be placed before the slice is routed.
TOP_SLICE_STAGE ?= final
SLICE_LEF = $(SLICE_DIR)/$(SLICE_TOP).lef
ifeq ($(TOP_SLICE_STAGE),final)
TOP_SLICE_LIB_SLOW ?= $(SLICE_DIR)/$(SLICE_TOP)_slow.lib
TOP_SLICE_LIB_FAST ?= $(SLICE_DIR)/$(SLICE_TOP)_fast.lib
else
TOP_SLICE_SOURCE ?= $(SLICE_DIR)/5_place.odb
TOP_SLICE_CLOCKS ?= ideal
TOP_VIEW_CORNERS = ss tt ff
TOP_VIEW_SDC = constraints/encap_slice_mbist.sdc constraints/encap_slice_io.sdc
TOP_SLICE_LIB_SLOW ?= $(SLICE_DIR)/$(SLICE_TOP)_ss.lib
TOP_SLICE_LIB_FAST ?= $(SLICE_DIR)/$(SLICE_TOP)_ff.lib
endif

# synthesis
# Slang resolves every module under the slice before it is blackboxed, so
# the slice sources are read too.
TOP_RTL = rtl/encap_pkg.sv $(filter-out rtl/encap_pkg.sv rtl/clock_gate.sv,$(sort $(wildcard rtl/*.sv)))
TOP_PERIOD_PS = 833
TOP_MACROS = fakeram_32x46 fakeram7_256x32
TOP_ICG_MIN_FLOPS = 4

# floorplan
TOP_WEST_UM = 5
TOP_SOUTH_UM = 5
TOP_CHANNEL_UM = 12
TOP_EAST_UM = 5
TOP_CORE_MARGIN_UM = 1.08
TOP_ASPECT = 4
TOP_MIN_NORTH_UM = 60
TOP_MEMORY_CHANNEL_UM = 8
TOP_MEMORY_GAP_UM = 4
TOP_MEMORY_STACK_UM = 2
TOP_MEMORY_TOP_UM = 2
TOP_HALO_UM = 2
TOP_TAP_DISTANCE_UM = 25
TOP_TAP_CELL = TAPCELL_ASAP7_75t_L
TOP_SOUTH_LAYER = M5
TOP_WEST_LAYER = M4
TOP_PIN_DEPTH_UM = 0.192
TOP_WEST_SKIP_UM = 5
TOP_SOUTH_PINS = (?:resolve|fetch)(\d)_
TOP_CLOCK_PIN = clk
TOP_WEST_PINS = rst_n test_mode scan_en scan_in.* scan_out.* clk_reg rst_reg_n \
  reg_req reg_write reg_addr.* reg_wdata.* reg_ack reg_rdata.*

# scan
TOP_SCAN_DOMAINS = --domain clk:8 --domain clk_reg:9
TOP_SCAN_MAX_FLOPS = 3000

# placement
TOP_PLACE_DENSITY = 0.60
TOP_FENCE_GAP_UM = 8
TOP_FENCE_DENSITY = 0.45
TOP_PIPE_FENCE_HEIGHT_UM = 4
TOP_MODES = func mbist
TOP_SIGNAL_MIN_LAYER = M2
TOP_MAX_LAYER = M7
TOP_SDC_DIR ?= constraints
top_sdc = $(foreach part,$(1) drive io,$(TOP_SDC_DIR)/encap_table_$(part).sdc)

OPENROAD_TOP = openroad -no_init -exit -threads $(TOP_THREADS)
OPENROAD_TOP_PYTHON = openroad -python -exit -threads $(TOP_THREADS)
OPENROAD_TOP_ROUTE = FLOW_THREADS=$(TOP_ROUTE_THREADS) openroad -no_init -exit -threads $(TOP_ROUTE_THREADS)

# The top constraints derate the slice memories by name, so their views are
# loaded beside the top's own.
top_env = FLOW_TECH_LEF=$(KIT_TECH_LEF) \
  FLOW_CELL_LEFS="$(KIT_CELL_LEFS)" \
  FLOW_MACRO_LEFS="$(call macro_lefs,$(TOP_MACROS)) $(SLICE_LEF)" \
  FLOW_LIBS="$(KIT_LIBS_SS) $(call macro_libs,$(TOP_MACROS) $(SLICE_MACROS)) $(TOP_SLICE_LIB_SLOW)" \
  FLOW_DONT_USE="$(KIT_DONT_USE)" \
  FLOW_THREADS=$(TOP_THREADS) \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  DESIGN_DIR=$(TOP_DIR) \
  DESIGN_TOP=$(TOP_DESIGN) \
  TOP_SLICE_MASTER=$(SLICE_TOP)

# 0 slice views, one corner a session
ifeq ($(TOP_SLICE_STAGE),final)
$(SLICE_LEF): $(TOP_SLICE_LIB_SLOW)
else
$(SLICE_DIR)/views.stamp: $(TOP_SLICE_SOURCE) FORCE
	$(call input_stamp,$< $(TOP_VIEW_SDC) flow/views.tcl flow/view_merge.py,$(TOP_VIEW_CORNERS) $(TOP_SLICE_CLOCKS) $(SLICE_VIEW_SETTINGS))

$(SLICE_LEF): $(SLICE_DIR)/views.stamp
	for corner in $(TOP_VIEW_CORNERS); do \
	  case $$corner in ss) libs="$(KIT_LIBS_SS)";; tt) libs="$(KIT_LIBS_TT)";; ff) libs="$(KIT_LIBS_FF)";; esac; \
	  VIEW_CORNER=$$corner VIEW_SOURCE=$(TOP_SLICE_SOURCE) VIEW_CLOCKS=$(TOP_SLICE_CLOCKS) \
	  VIEW_LIBS="$$libs $(call macro_libs,$(SLICE_MACROS))" VIEW_SDC="$(TOP_VIEW_SDC)" \
	  VIEW_LEF=$$([ $$corner = ss ] && echo 1 || echo 0) $(view_env) \
	  SLICE_BUILD=$(SLICE_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD_TOP) -log $(SLICE_DIR)/logs/views_$$corner.log flow/views.tcl || exit 1; \
	  $(call slice_view_merge,$(SLICE_DIR),$${corner},$$([ $$corner = ff ] && echo min || echo max),$(SLICE_DIR)/$(SLICE_TOP)_$${corner}.lib) || exit 1; \
	done

$(TOP_SLICE_LIB_SLOW) $(TOP_SLICE_LIB_FAST): $(SLICE_LEF)
endif

# 1 synthesis with the slice as a hardened block
$(TOP_DIR)/1_synth.stamp: FORCE
	$(call input_stamp,$(TOP_RTL) flow/synth.tcl flow/top_netlist.py flow/cells/clock_gate.v flow/cells/test_mux.v,$(TOP_PERIOD_PS) $(TOP_ICG_MIN_FLOPS) $(KIT_VT) $(KIT_DONT_USE))

# The blackbox flag goes to read_slang with the sources.
$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.stamp
	SYNTH_TOP=$(TOP_DESIGN) SYNTH_PERIOD_PS=$(TOP_PERIOD_PS) \
	SYNTH_RTL="--blackboxed-module $(SLICE_TOP) $(TOP_RTL)" SYNTH_CELL_MAPS=flow/cells/clock_gate.v \
	SYNTH_LIBS="$(KIT_LIBS_SS)" SYNTH_MACRO_LIBS="$(call macro_libs,$(TOP_MACROS) $(SLICE_MACROS))" \
	SYNTH_DFF_LIB=$(KIT_DFF_LIB_SS) SYNTH_DONT_USE="$(KIT_DONT_USE)" \
	SYNTH_ICG=ICGx1_ASAP7_75t_L SYNTH_ICG_MIN_FLOPS=$(TOP_ICG_MIN_FLOPS) \
	SYNTH_DRIVER=BUFx2_ASAP7_75t_L SYNTH_LOAD_FF=3.9 \
	SYNTH_TIEHI="TIEHIx1_ASAP7_75t_L H" SYNTH_TIELO="TIELOx1_ASAP7_75t_L L" \
	SYNTH_BUFFER="BUFx2_ASAP7_75t_L A Y" \
	SYNTH_OUTPUT=$@.tmp SYNTH_REPORTS=$(TOP_DIR)/reports \
	yosys -q -c flow/synth.tcl -l $(TOP_DIR)/logs/1_synth.log
	python3 flow/top_netlist.py $(SLICE_TOP) $@.tmp
	mv $@.tmp $@
	python3 flow/cell_count.py $@ | tee $(TOP_DIR)/reports/1_synth_cells.txt

# 2 floorplan, slices, memories, pins and taps
$(TOP_DIR)/2_floorplan.stamp: $(TOP_DIR)/1_synth.v $(SLICE_LEF) FORCE
	$(call input_stamp,$(TOP_DIR)/1_synth.v $(SLICE_LEF) flow/libs.py flow/top_floorplan.py,$(TOP_WEST_UM) $(TOP_SOUTH_UM) $(TOP_CHANNEL_UM) $(TOP_EAST_UM) $(TOP_CORE_MARGIN_UM) $(TOP_ASPECT) $(TOP_MEMORY_CHANNEL_UM) $(TOP_MEMORY_GAP_UM) $(TOP_MEMORY_STACK_UM) $(TOP_MEMORY_TOP_UM) $(TOP_HALO_UM) $(TOP_SOUTH_LAYER) $(TOP_WEST_LAYER) '$(TOP_WEST_PINS)')

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.stamp
	$(top_env) TOP_NETLIST=$(TOP_DIR)/1_synth.v TOP_OUT=$@ TOP_REPORT=$(TOP_DIR)/reports/2_floorplan.txt \
	TOP_WEST_UM=$(TOP_WEST_UM) TOP_SOUTH_UM=$(TOP_SOUTH_UM) TOP_CHANNEL_UM=$(TOP_CHANNEL_UM) \
	TOP_EAST_UM=$(TOP_EAST_UM) TOP_CORE_MARGIN_UM=$(TOP_CORE_MARGIN_UM) TOP_ASPECT=$(TOP_ASPECT) \
	TOP_MIN_NORTH_UM=$(TOP_MIN_NORTH_UM) TOP_TALL_MEMORY=fakeram7_256x32 TOP_SHORT_MEMORY=fakeram_32x46 \
	TOP_MEMORY_CHANNEL_UM=$(TOP_MEMORY_CHANNEL_UM) TOP_MEMORY_GAP_UM=$(TOP_MEMORY_GAP_UM) \
	TOP_MEMORY_STACK_UM=$(TOP_MEMORY_STACK_UM) TOP_MEMORY_TOP_UM=$(TOP_MEMORY_TOP_UM) \
	TOP_HALO_UM=$(TOP_HALO_UM) TOP_TAP_DISTANCE_UM=$(TOP_TAP_DISTANCE_UM) TOP_TAP_CELL=$(TOP_TAP_CELL) \
	TOP_SOUTH_LAYER=$(TOP_SOUTH_LAYER) TOP_WEST_LAYER=$(TOP_WEST_LAYER) TOP_PIN_DEPTH_UM=$(TOP_PIN_DEPTH_UM) \
	TOP_SOUTH_PINS='$(TOP_SOUTH_PINS)' TOP_CLOCK_PIN=$(TOP_CLOCK_PIN) TOP_WEST_SKIP_UM=$(TOP_WEST_SKIP_UM) \
	TOP_WEST_PINS='$(TOP_WEST_PINS)' \
	$(OPENROAD_TOP_PYTHON) -log $(TOP_DIR)/logs/2_floorplan.log flow/top_floorplan.py

# 3 power grid
$(TOP_DIR)/3_pdn.stamp: $(TOP_DIR)/2_floorplan.odb FORCE
	$(call input_stamp,$< flow/libs.tcl flow/top_common.tcl flow/top_pdn.tcl,$(TOP_HALO_UM))

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/3_pdn.stamp
	$(top_env) TOP_HALO_UM=$(TOP_HALO_UM) \
	$(OPENROAD_TOP) -log $(TOP_DIR)/logs/3_pdn.log flow/top_pdn.tcl

# 4 scan flops and clock gate enables
$(TOP_DIR)/4_scan.stamp: $(TOP_DIR)/3_pdn.odb FORCE
	$(call input_stamp,$< flow/libs.py flow/scan.py,)

$(TOP_DIR)/4_scan.odb: $(TOP_DIR)/4_scan.stamp
	$(top_env) $(OPENROAD_TOP_PYTHON) -log $(TOP_DIR)/logs/4_scan.log \
	  flow/scan.py replace $(TOP_DIR)/3_pdn.odb $@

# 5 placement with the top chains stitched after global placement
$(TOP_DIR)/5_place.stamp: $(TOP_DIR)/4_scan.odb FORCE
	$(call input_stamp,$< $(sort $(foreach mode,func mbist shift,$(call top_sdc,$(mode)))) flow/libs.tcl flow/libs.py flow/read_sdc.tcl flow/scan.py flow/top_common.tcl flow/top_global_place.tcl flow/clock_gates.tcl flow/clock_tree.tcl flow/scan_enable_tree.tcl flow/top_place.tcl,$(TOP_PLACE_DENSITY) $(TOP_FENCE_GAP_UM) $(TOP_FENCE_DENSITY) $(TOP_PIPE_FENCE_HEIGHT_UM) '$(TOP_SCAN_DOMAINS)' $(TOP_SCAN_MAX_FLOPS) $(TOP_MODES) $(TOP_SIGNAL_MIN_LAYER) $(TOP_MAX_LAYER))

$(TOP_DIR)/5_place.odb: $(TOP_DIR)/5_place.stamp
	$(top_env) TOP_PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
	  TOP_FENCE_GAP_UM=$(TOP_FENCE_GAP_UM) TOP_FENCE_DENSITY=$(TOP_FENCE_DENSITY) \
	  TOP_PIPE_FENCE_HEIGHT_UM=$(TOP_PIPE_FENCE_HEIGHT_UM) \
	  TOP_SIGNAL_MIN_LAYER=$(TOP_SIGNAL_MIN_LAYER) TOP_MAX_LAYER=$(TOP_MAX_LAYER) \
	  SDC_FILES="$(call top_sdc,func)" \
	  $(OPENROAD_TOP) -log $(TOP_DIR)/logs/5_1_global_place.log flow/top_global_place.tcl
	$(top_env) $(OPENROAD_TOP_PYTHON) -log $(TOP_DIR)/logs/5_2_stitch.log \
	  flow/scan.py stitch $(TOP_DIR)/5_1_global_place.odb $(TOP_DIR)/5_2_stitch.odb \
	  --chains 2 --max-flops $(TOP_SCAN_MAX_FLOPS) $(TOP_SCAN_DOMAINS) \
	  --order $(TOP_DIR)/reports/scan_chains.txt
	$(top_env) TOP_SIGNAL_MIN_LAYER=$(TOP_SIGNAL_MIN_LAYER) TOP_MAX_LAYER=$(TOP_MAX_LAYER) \
	  SDC_FILES="$(call top_sdc,func)" \
	  $(OPENROAD_TOP) -log $(TOP_DIR)/logs/5_3_place.log flow/top_place.tcl

# placed timing by mode
$(TOP_DIR)/reports/5_timing_%.txt: $(TOP_DIR)/5_place.odb flow/top_timing.tcl $(TOP_SDC_DIR)/encap_table_%.sdc
	$(top_env) TIMING_DB=$< TIMING_MODE=$* SDC_FILES="$(call top_sdc,$*)" \
	  TOP_SIGNAL_MIN_LAYER=$(TOP_SIGNAL_MIN_LAYER) TOP_MAX_LAYER=$(TOP_MAX_LAYER) \
	  $(OPENROAD_TOP) -log $(TOP_DIR)/logs/5_timing_$*.log flow/top_timing.tcl

# layout picture for the run records
# The GUI renders offscreen, since the machine has no display.
runs/encap_table_place.png: $(TOP_DIR)/5_place.odb flow/top_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$< IMAGE_OUT=$@ IMAGE_UM_PER_PIXEL=0.6 IMAGE_DENSITY=1 \
	  $(OPENROAD_TOP) -log $(TOP_DIR)/logs/5_image.log flow/top_image.tcl

# back-end settings by stage
TOP_CLOCK_MIN_LAYER = M5
# clock wire in kohm/um and fF/um, as extracted on M6 (clock_line_1)
TOP_CLOCK_WIRE_RES = 0.0120
TOP_CLOCK_WIRE_CAP = 0.103
TOP_CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
TOP_CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
TOP_TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
TOP_TRUNK_STEP_UM = 200
TOP_TRUNK_GAP_UM = 2.5
TOP_TAP_BUFFER = BUFx8_ASAP7_75t_SL
# the top's own registers: a tap for each region and gate, then the levels
# that flow/clock_tree.tcl lays below it
TOP_REGION_TAP_BUFFER = BUFx16f_ASAP7_75t_SL
TOP_CLOCK_GATE = ICGx2_ASAP7_75t_SL
TOP_CLOCK_DRIVER_BUFFER = BUFx16f_ASAP7_75t_SL
TOP_CLOCK_MIDDLE_BUFFER = BUFx12_ASAP7_75t_SL
TOP_CLOCK_MIDDLE_LEAVES = 8
TOP_CLOCK_MIDDLE_SPAN_UM = 50
TOP_CLOCK_LEAF_BUFFER = BUFx8_ASAP7_75t_SL
TOP_CLOCK_LEAF_SINKS = 20
TOP_CLOCK_LEAF_SPAN_UM = 40
TOP_CLOCK_NAMES = TOP_REGION_TAP_BUFFER TOP_CLOCK_GATE TOP_CLOCK_DRIVER_BUFFER TOP_CLOCK_MIDDLE_BUFFER TOP_CLOCK_MIDDLE_LEAVES TOP_CLOCK_MIDDLE_SPAN_UM TOP_CLOCK_LEAF_BUFFER TOP_CLOCK_LEAF_SINKS TOP_CLOCK_LEAF_SPAN_UM
TOP_PAD_BUFFER = BUFx4_ASAP7_75t_L
TOP_PAD_LIMIT = 40
TOP_BALANCE_PS = 24
# how much earlier than the slices' registers the top's own taps aim, ps
# The top's trees come out later on their extracted wires than at this
# stage. With no lead, the top's final stage of make signoff 8 put the
# top's registers 35.2 ps after the slices' mean at SS (566.9 against
# 531.7 ps), and the tree builder's trees of make signoff 7 had come out
# 34.0 to 44 ps after it (runs/top_clock_2.rst).
TOP_REGISTER_LEAD_PS = 34
# A late tap is fed one line buffer earlier only from a buffer this near.
TOP_ADVANCE_REACH_UM = 60
TOP_SRAM_EARLY_MIN_PS = 40
TOP_SRAM_EARLY_MAX_PS = 60
TOP_SRAM_TRIES = 4
TOP_SRAM_REACH_UM = 100
TOP_SRAM_TAP_BUFFER = BUFx4_ASAP7_75t_SL
TOP_SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
# Margins over the first whole run's misses on the extracted wires: setup
# -42 ps into the slices' broadcast inputs and hold -9 ps at FF.
TOP_SETUP_MARGIN_PS = 20
TOP_HOLD_MARGIN_PS = 15
# shift mode's hold margin at global route, over the 24 ps that route run 7
# lost on its SI paths between the global routes and the extraction
TOP_SHIFT_HOLD_MARGIN_PS = 40
# the buffer put on an SI pin per round of the shift-mode hold repair, and
# the rounds allowed
TOP_SHIFT_HOLD_BUFFER = BUFx2_ASAP7_75t_R
TOP_SHIFT_HOLD_ROUNDS = 8
# The second run's sign-off, with a margin of 25%, still found 21 pins over
# 320 ps at SS on the extracted wires, up to 370 ps: 16% past the limit.
TOP_SLEW_MARGIN_PERCENT = 40
TOP_HOLD_BUFFER_PERCENT = 60
TOP_LAYER_ADJUSTMENT = 0.25
# M2 and M3 derated further, and the share of nets routed first as
# critical, for the global routes (flow/top_route.tcl)
TOP_LOW_LAYER_ADJUSTMENT = M2 0.6 M3 0.5
TOP_CRITICAL_NETS_PERCENT = 10
# distance of each new tie cell from its load, um
TOP_TIE_SEPARATION_UM = 0.5
TOP_ROUTE_SETUP_GATE_PS = 40
TOP_ROUTE_HOLD_GATE_PS = 10
TOP_DECAP_CELLS = $(foreach vt,L R SL,DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt))
TOP_DECAP_BIN_UM = 10
TOP_DECAP_MAX_DENSITY = 0.5
TOP_DROUTE_END_ITER = 30
TOP_FILL_CELLS = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
# threshold voltage swaps on the routed top (flow/top_swap.tcl): the hold
# margin kept at FF on a path whose cells speed up for setup, and the setup
# margin sought at SS, ps
TOP_SWAP_SETUP_MARGIN_PS = 5
TOP_SWAP_HOLD_MARGIN_PS = 3
# final, from the swapped database
TOP_FINAL_SOURCE = 8_swap.odb
TOP_SLICE_INSERTION ?= $(SLICE_DIR)/reports/9_final.txt
TOP_BACK_STAMP = $(TOP_SLICE_INSERTION) $(TOP_SLICE_LIB_SLOW) $(TOP_SLICE_LIB_FAST) $(call top_sdc,func) flow/top_libs.tcl flow/read_sdc.tcl flow/top_common.tcl flow/top_clock.tcl flow/clock_gates.tcl

top_back_env = $(top_env) \
  FLOW_LIBS_FAST="$(KIT_LIBS_FF) $(call macro_libs,$(TOP_MACROS) $(SLICE_MACROS)) $(TOP_SLICE_LIB_FAST)" \
  TOP_SLICE_INSERTION=$(TOP_SLICE_INSERTION) \
  SDC_FILES="$(call top_sdc,func)" SDC_SHIFT_FILES="$(call top_sdc,shift)" \
  TOP_SIGNAL_MIN_LAYER=$(TOP_SIGNAL_MIN_LAYER) \
  TOP_CLOCK_MIN_LAYER=$(TOP_CLOCK_MIN_LAYER) TOP_MAX_LAYER=$(TOP_MAX_LAYER) \
  TOP_CLOCK_WIRE_RES=$(TOP_CLOCK_WIRE_RES) TOP_CLOCK_WIRE_CAP=$(TOP_CLOCK_WIRE_CAP) \
  TOP_SETUP_MARGIN_PS=$(TOP_SETUP_MARGIN_PS) TOP_HOLD_MARGIN_PS=$(TOP_HOLD_MARGIN_PS) \
  TOP_HOLD_BUFFER_PERCENT=$(TOP_HOLD_BUFFER_PERCENT) TOP_SLEW_MARGIN_PERCENT=$(TOP_SLEW_MARGIN_PERCENT)

# 7 clock trunk and tree, SRAM clocks on the register tree, repair at both corners
$(TOP_DIR)/7_cts.stamp: $(TOP_DIR)/5_place.odb FORCE
	$(call input_stamp,$< $(TOP_BACK_STAMP) flow/clock_tree.tcl flow/top_cts.tcl,$(foreach name,$(TOP_CLOCK_NAMES),$($(name))) '$(TOP_CTS_BUFFERS)' $(TOP_CTS_ROOT_BUFFER) $(TOP_CLOCK_MIN_LAYER) $(TOP_CLOCK_WIRE_RES) $(TOP_CLOCK_WIRE_CAP) $(TOP_TRUNK_BUFFER) $(TOP_TRUNK_STEP_UM) $(TOP_TRUNK_GAP_UM) $(TOP_TAP_BUFFER) $(TOP_PAD_BUFFER) $(TOP_PAD_LIMIT) $(TOP_BALANCE_PS) $(TOP_REGISTER_LEAD_PS) $(TOP_ADVANCE_REACH_UM) $(TOP_SRAM_EARLY_MIN_PS) $(TOP_SRAM_EARLY_MAX_PS) $(TOP_SRAM_TRIES) $(TOP_SRAM_REACH_UM) $(TOP_SRAM_TAP_BUFFER) $(TOP_SRAM_CLOCK_BUFFER) $(TOP_SETUP_MARGIN_PS) $(TOP_HOLD_MARGIN_PS) $(TOP_HOLD_BUFFER_PERCENT))

$(TOP_DIR)/7_cts.odb: $(TOP_DIR)/7_cts.stamp
	$(top_back_env) TOP_CTS_BUFFERS="$(TOP_CTS_BUFFERS)" TOP_CTS_ROOT_BUFFER=$(TOP_CTS_ROOT_BUFFER) \
	  TOP_TRUNK_BUFFER=$(TOP_TRUNK_BUFFER) TOP_TRUNK_STEP_UM=$(TOP_TRUNK_STEP_UM) TOP_TRUNK_GAP_UM=$(TOP_TRUNK_GAP_UM) \
	  TOP_TAP_BUFFER=$(TOP_TAP_BUFFER) TOP_PAD_BUFFER=$(TOP_PAD_BUFFER) TOP_PAD_LIMIT=$(TOP_PAD_LIMIT) \
	  TOP_BALANCE_PS=$(TOP_BALANCE_PS) TOP_REGISTER_LEAD_PS=$(TOP_REGISTER_LEAD_PS) TOP_ADVANCE_REACH_UM=$(TOP_ADVANCE_REACH_UM) TOP_SRAM_EARLY_MIN_PS=$(TOP_SRAM_EARLY_MIN_PS) \
	  TOP_SRAM_EARLY_MAX_PS=$(TOP_SRAM_EARLY_MAX_PS) TOP_SRAM_TRIES=$(TOP_SRAM_TRIES) TOP_SRAM_REACH_UM=$(TOP_SRAM_REACH_UM) \
	  TOP_SRAM_TAP_BUFFER=$(TOP_SRAM_TAP_BUFFER) TOP_SRAM_CLOCK_BUFFER=$(TOP_SRAM_CLOCK_BUFFER) $(foreach name,$(TOP_CLOCK_NAMES),$(name)=$($(name))) \
	  $(OPENROAD_TOP) -log $(TOP_DIR)/logs/7_cts.log flow/top_cts.tcl

# 8 global route and repair, then decap and detailed route
$(TOP_DIR)/8_1_grt.stamp: $(TOP_DIR)/7_cts.odb FORCE
	$(call input_stamp,$< $(TOP_BACK_STAMP) $(call top_sdc,shift) flow/top_route.tcl,$(TOP_LAYER_ADJUSTMENT) '$(TOP_LOW_LAYER_ADJUSTMENT)' $(TOP_CRITICAL_NETS_PERCENT) $(TOP_TIE_SEPARATION_UM) $(TOP_SLEW_MARGIN_PERCENT) $(TOP_SETUP_MARGIN_PS) $(TOP_HOLD_MARGIN_PS) $(TOP_SHIFT_HOLD_MARGIN_PS) $(TOP_SHIFT_HOLD_BUFFER) $(TOP_SHIFT_HOLD_ROUNDS) $(TOP_HOLD_BUFFER_PERCENT))

$(TOP_DIR)/8_1_grt.odb: $(TOP_DIR)/8_1_grt.stamp
	$(top_back_env) TOP_LAYER_ADJUSTMENT=$(TOP_LAYER_ADJUSTMENT) TOP_LOW_LAYER_ADJUSTMENT="$(TOP_LOW_LAYER_ADJUSTMENT)" \
	  TOP_CRITICAL_NETS_PERCENT=$(TOP_CRITICAL_NETS_PERCENT) TOP_TIE_SEPARATION_UM=$(TOP_TIE_SEPARATION_UM) TOP_SHIFT_HOLD_MARGIN_PS=$(TOP_SHIFT_HOLD_MARGIN_PS) \
	  TOP_SHIFT_HOLD_BUFFER=$(TOP_SHIFT_HOLD_BUFFER) TOP_SHIFT_HOLD_ROUNDS=$(TOP_SHIFT_HOLD_ROUNDS) \
	  $(OPENROAD_TOP_ROUTE) -log $(TOP_DIR)/logs/8_1_grt.log flow/top_route.tcl

$(TOP_DIR)/8_route.stamp: $(TOP_DIR)/8_1_grt.odb FORCE
	$(call input_stamp,$< $(TOP_BACK_STAMP) flow/top_detail.tcl,$(TOP_ROUTE_SETUP_GATE_PS) $(TOP_ROUTE_HOLD_GATE_PS) '$(TOP_DECAP_CELLS)' $(TOP_DECAP_BIN_UM) $(TOP_DECAP_MAX_DENSITY) '$(TOP_FILL_CELLS)' $(TOP_DROUTE_END_ITER))

$(TOP_DIR)/8_route.odb: $(TOP_DIR)/8_route.stamp
	$(top_back_env) TOP_ROUTE_SETUP_GATE_PS=$(TOP_ROUTE_SETUP_GATE_PS) TOP_ROUTE_HOLD_GATE_PS=$(TOP_ROUTE_HOLD_GATE_PS) \
	  TOP_DECAP_CELLS="$(TOP_DECAP_CELLS)" TOP_DECAP_BIN_UM=$(TOP_DECAP_BIN_UM) \
	  TOP_DECAP_MAX_DENSITY=$(TOP_DECAP_MAX_DENSITY) TOP_FILL_CELLS="$(TOP_FILL_CELLS)" \
	  TOP_DROUTE_END_ITER=$(TOP_DROUTE_END_ITER) \
	  $(OPENROAD_TOP_ROUTE) -log $(TOP_DIR)/logs/8_2_detail.log flow/top_detail.tcl

# 8s threshold voltage swaps on the routed database, no new routing, used
# when TOP_FINAL_SOURCE names it
$(TOP_DIR)/8_swap.stamp: $(TOP_DIR)/8_route.odb FORCE
	$(call input_stamp,$< $(TOP_BACK_STAMP) $(call top_sdc,shift) flow/swap_procs.tcl flow/top_swap.tcl flow/swap_apply.tcl,$(TOP_SWAP_SETUP_MARGIN_PS) $(TOP_SWAP_HOLD_MARGIN_PS))

$(TOP_DIR)/8_swap.odb: $(TOP_DIR)/8_swap.stamp
	$(top_back_env) TOP_SWAP_SETUP_MARGIN_PS=$(TOP_SWAP_SETUP_MARGIN_PS) TOP_SWAP_HOLD_MARGIN_PS=$(TOP_SWAP_HOLD_MARGIN_PS) \
	  $(OPENROAD_TOP_ROUTE) -log $(TOP_DIR)/logs/8_swap.log flow/top_swap.tcl
	SWAP_SOURCE=$(TOP_DIR)/8_route.odb SWAP_CELLS=$(TOP_DIR)/8_swap_cells.txt SWAP_OUTPUT=$@ \
	  $(OPENROAD_TOP_ROUTE) -log $(TOP_DIR)/logs/8_swap_apply.log flow/swap_apply.tcl

# 9 fill, final database, netlist and parasitics
$(TOP_DIR)/9_final.stamp: $(TOP_DIR)/$(TOP_FINAL_SOURCE) FORCE
	$(call input_stamp,$< $(TOP_BACK_STAMP) flow/top_final.tcl,'$(TOP_FILL_CELLS)')

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/9_final.stamp
	$(top_back_env) TOP_FILL_CELLS="$(TOP_FILL_CELLS)" FINAL_SOURCE=$(TOP_FINAL_SOURCE) \
	  $(OPENROAD_TOP_ROUTE) -log $(TOP_DIR)/logs/9_final.log flow/top_final.tcl

# GDS from the final DEF, the kit's cell layouts and the routed slice
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(SLICE_DIR)/6_final.gds flow/top_gds.py
	GDS_TOP=$(TOP_DESIGN) GDS_DEF=$(TOP_DIR)/6_final.def GDS_OUT=$@.tmp \
	  GDS_TECH_FILE=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  GDS_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(SLICE_LEF)" \
	  GDS_CELLS="$(KIT_CELL_GDS)" GDS_BLOCKS="$(SLICE_DIR)/6_final.gds" GDS_ALLOW_EMPTY='fakeram.*' \
	  klayout -zz -r flow/top_gds.py > $(TOP_DIR)/logs/9_gds.log 2>&1 || { tail $(TOP_DIR)/logs/9_gds.log; exit 1; }
	grep '^gds:' $(TOP_DIR)/logs/9_gds.log | grep -v 'merged /'
	mv $@.tmp $@

# layout picture of the routed top
runs/encap_table_route.png: $(TOP_DIR)/6_final.odb flow/top_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$< IMAGE_OUT=$@ IMAGE_UM_PER_PIXEL=1.0 IMAGE_DENSITY=0 \
	  $(OPENROAD_TOP) -log $(TOP_DIR)/logs/9_image.log flow/top_image.tcl

# flat timing across both levels, one session a mode and corner
# The parasitics are the flow's own extraction of each level's final
# database. Insertion and skew are held to the specification's limits.
FLAT_DIR = $(BUILD)/flat_timing
FLAT_MODES = func shift mbist
FLAT_CORNERS = slow fast
FLAT_TOP_SPEF ?= $(TOP_DIR)/6_final.spef
FLAT_SLICE_SPEF ?= $(SLICE_DIR)/6_final.spef
FLAT_INSERTION_LIMIT_PS ?= 595
FLAT_SKEW_LIMIT_PS = 100
flat_libs = $(KIT_LIBS_$(1)) $(call macro_libs,$(TOP_MACROS) $(SLICE_MACROS))
flat_env = FLAT_TOP_NETLIST=$(TOP_DIR)/6_final.v FLAT_SLICE_NETLIST=$(SLICE_DIR)/6_final.v \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
  FLAT_INSERTION_LIMIT_PS=$(FLAT_INSERTION_LIMIT_PS) FLAT_SKEW_LIMIT_PS=$(FLAT_SKEW_LIMIT_PS)

# Run one mode at one corner: $(1) mode, $(2) corner, $(3) report, $(4)
# constraints read after the mode's
define flat_session
case $(2) in slow) libs="$(call flat_libs,SS)";; fast) libs="$(call flat_libs,FF)";; esac; \
$(flat_env) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$$libs" FLAT_REPORT=$(3) \
  FLAT_SDC="$(call top_sdc,$(1)) $(4)" \
  sta -no_init -no_splash -exit -threads 1 scripts/flat_timing.tcl > $(basename $(3)).log 2>&1
endef

flat_timing: $(TOP_DIR)/6_final.odb $(SLICE_DIR)/6_final.odb
	@mkdir -p $(FLAT_DIR); status=0; \
	for corner in $(FLAT_CORNERS); do \
	  pids=""; \
	  for mode in $(FLAT_MODES); do \
	    echo "flat_timing: $$mode at $$corner"; \
	    ( $(call flat_session,$$mode,$$corner,$(FLAT_DIR)/$${mode}_$$corner.txt) ) & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	grep -h '^flat:' $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(mode)_$(corner).log)); \
	exit $$status

# Feed the script a missing slice SPEF, then a cut insertion limit, and
# pass only when it fails each time with the expected message.
flat_fail_spef: FLAT_SLICE_SPEF = $(FLAT_DIR)/fails/missing.spef
flat_fail_spef: $(TOP_DIR)/6_final.odb $(SLICE_DIR)/6_final.odb
	@mkdir -p $(FLAT_DIR)/fails
	@if ( $(call flat_session,func,slow,$(FLAT_DIR)/fails/no_spef.txt) ); then \
	  echo "flat_timing_fails: passed without the slice SPEF"; exit 1; fi
	@grep "FAIL can't read $(FLAT_SLICE_SPEF)" $(FLAT_DIR)/fails/no_spef.log

flat_fail_limit: FLAT_INSERTION_LIMIT_PS = 100
flat_fail_limit: $(TOP_DIR)/6_final.odb $(SLICE_DIR)/6_final.odb
	@mkdir -p $(FLAT_DIR)/fails
	@if ( $(call flat_session,func,slow,$(FLAT_DIR)/fails/cut_limit.txt) ); then \
	  echo "flat_timing_fails: passed with a 100 ps insertion limit"; exit 1; fi
	@grep "MISS.*insertion" $(FLAT_DIR)/fails/cut_limit.log

# A slice SPEF cut after its first 100 nets leaves the slices' other
# loaded drivers without parasitics.
flat_fail_annotation: FLAT_SLICE_SPEF = $(FLAT_DIR)/fails/first_nets.spef
flat_fail_annotation: $(TOP_DIR)/6_final.odb $(SLICE_DIR)/6_final.odb
	@mkdir -p $(FLAT_DIR)/fails
	awk '/^\*D_NET/ && ++nets > 100 {exit} {print}' $(SLICE_DIR)/6_final.spef > $(FLAT_SLICE_SPEF)
	@if ( $(call flat_session,func,slow,$(FLAT_DIR)/fails/first_nets.txt) ); then \
	  echo "flat_timing_fails: passed with a slice SPEF of 100 nets"; exit 1; fi
	@grep "MISS.*loaded drivers without parasitics" $(FLAT_DIR)/fails/first_nets.log

# A slew limit of 20 ps on every pin, read after the mode's constraints,
# must give slew violations.
flat_fail_slew: $(TOP_DIR)/6_final.odb $(SLICE_DIR)/6_final.odb
	@mkdir -p $(FLAT_DIR)/fails
	@echo 'set_max_transition 20 [current_design]' > $(FLAT_DIR)/fails/tight_slew.sdc
	@if ( $(call flat_session,func,slow,$(FLAT_DIR)/fails/tight_slew.txt,$(FLAT_DIR)/fails/tight_slew.sdc) ); then \
	  echo "flat_timing_fails: passed with a 20 ps slew limit"; exit 1; fi
	@grep "MISS.*slew violations" $(FLAT_DIR)/fails/tight_slew.log

flat_timing_fails: flat_fail_spef flat_fail_limit flat_fail_annotation flat_fail_slew
	@echo "flat_timing_fails: failed as expected on all four inputs"

slice_views: $(SLICE_LEF)
top_synth: $(TOP_DIR)/1_synth.v
top_floorplan: $(TOP_DIR)/2_floorplan.odb
top_pdn: $(TOP_DIR)/3_pdn.odb
top_scan: $(TOP_DIR)/4_scan.odb
top_place: $(TOP_DIR)/5_place.odb $(foreach mode,$(TOP_MODES),$(TOP_DIR)/reports/5_timing_$(mode).txt)
top_image: runs/encap_table_place.png
top_cts: $(TOP_DIR)/7_cts.odb
top_route: $(TOP_DIR)/8_route.odb
top_swap: $(TOP_DIR)/8_swap.odb
top_final: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.gds
top_route_image: runs/encap_table_route.png
place: top_place

.PHONY: slice_views top_synth top_floorplan top_pdn top_scan top_place top_image
# slice views against flat timing: slack through every slice pin, func mode
# The view session reads each corner's late view for setup and its early
# view for hold.
BOUNDARY_DIR = $(BUILD)/boundary
BOUNDARY_LIMIT_PS = 10
define boundary_session
case $(2) in slow) libs="$(call flat_libs,SS)";; fast) libs="$(call flat_libs,FF)";; esac; \
BOUNDARY_LEVEL=$(1) BOUNDARY_CORNER=$(2) BOUNDARY_LIBS="$$libs" BOUNDARY_REPORT=$(BOUNDARY_DIR)/$(1)_$(2).txt \
  BOUNDARY_VIEW_LATE=$(SLICE_DIR)/$(SLICE_TOP)_$(2)_late.lib BOUNDARY_VIEW_EARLY=$(SLICE_DIR)/$(SLICE_TOP)_$(2)_early.lib \
  BOUNDARY_TOP_NETLIST=$(TOP_DIR)/6_final.v BOUNDARY_SLICE_NETLIST=$(SLICE_DIR)/6_final.v \
  BOUNDARY_TOP_SPEF=$(TOP_DIR)/6_final.spef BOUNDARY_SLICE_SPEF=$(SLICE_DIR)/6_final.spef \
  BOUNDARY_SDC="$(call top_sdc,func)" \
  sta -no_init -no_splash -exit -threads 1 scripts/boundary_slack.tcl > $(BOUNDARY_DIR)/$(1)_$(2).log 2>&1
endef

boundary_timing: $(TOP_DIR)/6_final.odb $(SLICE_DIR)/6_final.odb $(SLICE_DIR)/$(SLICE_TOP)_slow.lib
	@mkdir -p $(BOUNDARY_DIR); status=0; pids=""; \
	for corner in slow fast; do \
	  for level in view flat; do \
	    ( $(call boundary_session,$${level},$${corner}) ) & pids="$$pids $$!"; \
	  done; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in slow fast; do \
	  python3 scripts/compare_boundary.py $(BOUNDARY_DIR)/view_$$corner.txt $(BOUNDARY_DIR)/flat_$$corner.txt \
	    --limit $(BOUNDARY_LIMIT_PS) --label "func $$corner" || status=1; \
	done; \
	exit $$status

# The comparison fails on a copy of the view report with one pin 20 ps off.
boundary_fails: $(BOUNDARY_DIR)/view_slow.txt
	@awk 'NR == 1 && $$3 != "none" { $$3 = $$3 + 20 } { print }' $< > $(BOUNDARY_DIR)/shifted_slow.txt
	@if python3 scripts/compare_boundary.py $< $(BOUNDARY_DIR)/shifted_slow.txt --label "shifted copy"; then \
	  echo "boundary_fails: passed a report with one pin 20 ps off"; exit 1; fi
	@echo "boundary_fails: failed as expected"

.PHONY: boundary_timing boundary_fails top_cts top_route top_swap top_final top_route_image flat_timing flat_timing_fails flat_fail_spef flat_fail_limit flat_fail_annotation flat_fail_slew
