# Physical flow

include flow/slice.mk

# kit views
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
KIT_VT = LVT RVT SLVT
KIT_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
kit_libs = $(foreach vt,$(KIT_VT),\
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
KIT_LIBS_SS = $(call kit_libs,SS)
KIT_LIBS_TT = $(call kit_libs,TT)
KIT_LIBS_FF = $(call kit_libs,FF)
KIT_DFF_LIB_SS = $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
macro_lefs = $(foreach macro,$(1),$(PLATFORM_DIR)/lef/$(macro).lef)
macro_libs = $(foreach macro,$(1),$(KIT_LIB_DIR)/$(macro).lib)

# Cells kept out of synthesis and repair. DFFHQx4 has no scan twin, scan
# flops come only from the scan stage and clock gates only from clockgate.
KIT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Redo a stage when the content of its inputs or its settings changes: the
# stamp is rewritten only when the hash list differs.
define input_stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	@{ sha256sum $(1); printf 'setting %s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

OPENROAD = openroad -no_init -exit -threads $(THREADS)
OPENROAD_PYTHON = openroad -python -exit -threads $(THREADS)

# slice stage environment
slice_env = FLOW_TECH_LEF=$(KIT_TECH_LEF) \
  FLOW_CELL_LEFS="$(KIT_CELL_LEFS)" \
  FLOW_MACRO_LEFS="$(call macro_lefs,$(SLICE_MACROS))" \
  FLOW_LIBS="$(KIT_LIBS_SS) $(call macro_libs,$(SLICE_MACROS))" \
  FLOW_DONT_USE="$(KIT_DONT_USE)" \
  FLOW_THREADS=$(THREADS) \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  DESIGN_DIR=$(SLICE_DIR) \
  DESIGN_TOP=$(SLICE_TOP)

# 1 synthesis
$(SLICE_DIR)/1_synth.stamp: FORCE
	$(call input_stamp,$(SLICE_RTL) flow/synth.tcl flow/cells/clock_gate.v flow/cells/test_mux.v,$(SLICE_PERIOD_PS) $(SLICE_ICG_MIN_FLOPS) $(KIT_VT) $(KIT_DONT_USE))

$(SLICE_DIR)/1_synth.v: $(SLICE_DIR)/1_synth.stamp
	@echo "slice: synthesis"
	@SYNTH_TOP=$(SLICE_TOP) SYNTH_PERIOD_PS=$(SLICE_PERIOD_PS) \
	SYNTH_RTL="$(SLICE_RTL)" SYNTH_CELL_MAPS=flow/cells/clock_gate.v \
	SYNTH_LIBS="$(KIT_LIBS_SS)" SYNTH_MACRO_LIBS="$(call macro_libs,$(SLICE_MACROS))" \
	SYNTH_DFF_LIB=$(KIT_DFF_LIB_SS) SYNTH_DONT_USE="$(KIT_DONT_USE)" \
	SYNTH_ICG=ICGx1_ASAP7_75t_L SYNTH_ICG_MIN_FLOPS=$(SLICE_ICG_MIN_FLOPS) \
	SYNTH_DRIVER=BUFx2_ASAP7_75t_L SYNTH_LOAD_FF=3.9 \
	SYNTH_TIEHI="TIEHIx1_ASAP7_75t_L H" SYNTH_TIELO="TIELOx1_ASAP7_75t_L L" \
	SYNTH_BUFFER="BUFx2_ASAP7_75t_L A Y" \
	SYNTH_OUTPUT=$@.tmp SYNTH_REPORTS=$(SLICE_DIR)/reports \
	yosys -q -c flow/synth.tcl -l $(SLICE_DIR)/logs/1_synth.log
	@mv $@.tmp $@
	@python3 flow/cell_count.py $@ | tee $(SLICE_DIR)/reports/1_synth_cells.txt

# 2 floorplan, macros, pins and taps
$(SLICE_DIR)/2_floorplan.stamp: $(SLICE_DIR)/1_synth.v FORCE
	$(call input_stamp,$< flow/libs.py flow/slice_floorplan.py,$(SLICE_UTILIZATION) $(SLICE_CHANNEL_UM) $(SLICE_STACK_GAP_UM) $(SLICE_HALO_UM) $(SLICE_CORE_MARGIN_UM) $(SLICE_PIN_LAYER) $(SLICE_PIN_PITCH_TRACKS))

$(SLICE_DIR)/2_floorplan.odb: $(SLICE_DIR)/2_floorplan.stamp
	@echo "slice: floorplan"
	@$(slice_env) SLICE_UTILIZATION=$(SLICE_UTILIZATION) SLICE_CHANNEL_UM=$(SLICE_CHANNEL_UM) SLICE_STACK_GAP_UM=$(SLICE_STACK_GAP_UM) \
	SLICE_HALO_UM=$(SLICE_HALO_UM) SLICE_CORE_MARGIN_UM=$(SLICE_CORE_MARGIN_UM) \
	SLICE_PIN_LAYER=$(SLICE_PIN_LAYER) SLICE_PIN_PITCH_TRACKS=$(SLICE_PIN_PITCH_TRACKS) \
	$(OPENROAD_PYTHON) -log $(SLICE_DIR)/logs/2_floorplan.log \
	  flow/slice_floorplan.py $(SLICE_DIR)/1_synth.v $@ $(SLICE_DIR)/reports/2_floorplan.txt

# 3 power grid
$(SLICE_DIR)/3_pdn.stamp: $(SLICE_DIR)/2_floorplan.odb FORCE
	$(call input_stamp,$< flow/libs.tcl flow/check_supply.tcl flow/slice_pdn.tcl,$(SLICE_HALO_UM))

$(SLICE_DIR)/3_pdn.odb: $(SLICE_DIR)/3_pdn.stamp
	@echo "slice: power grid"
	@$(slice_env) SLICE_HALO_UM=$(SLICE_HALO_UM) \
	$(OPENROAD) -log $(SLICE_DIR)/logs/3_pdn.log flow/slice_pdn.tcl

# 4 scan flops and clock gate enables
$(SLICE_DIR)/4_scan.stamp: $(SLICE_DIR)/3_pdn.odb FORCE
	$(call input_stamp,$< flow/libs.py flow/scan.py,)

$(SLICE_DIR)/4_scan.odb: $(SLICE_DIR)/4_scan.stamp
	@echo "slice: scan flops"
	@$(slice_env) $(OPENROAD_PYTHON) -log $(SLICE_DIR)/logs/4_scan.log \
	  flow/scan.py replace $(SLICE_DIR)/3_pdn.odb $@

# 5 placement with chains stitched after global placement
# The flow repairs in the mbist mode, whose paths include the functional ones.
SLICE_SDC = $(foreach mode,func mbist shift,constraints/encap_slice_$(mode).sdc) \
  constraints/encap_slice_drive.sdc constraints/encap_slice_io.sdc
SLICE_FLOW_SDC = constraints/encap_slice_mbist.sdc constraints/encap_slice_drive.sdc constraints/encap_slice_io.sdc

$(SLICE_DIR)/5_place.stamp: $(SLICE_DIR)/4_scan.odb FORCE
	$(call input_stamp,$< $(SLICE_SDC) flow/libs.tcl flow/read_sdc.tcl flow/check_supply.tcl flow/libs.py flow/scan.py flow/slice_global_place.tcl flow/clock_gates.tcl flow/clock_tree.tcl flow/scan_enable_tree.tcl flow/slice_place.tcl flow/report_timing.tcl,$(SLICE_PLACE_DENSITY) $(SLICE_SCAN_CHAINS) $(SLICE_SCAN_MAX_FLOPS) $(SLICE_MODES) $(SLICE_SIGNAL_MIN_LAYER) $(SLICE_MAX_LAYER))

$(SLICE_DIR)/5_place.odb: $(SLICE_DIR)/5_place.stamp
	@echo "slice: global placement"
	@$(slice_env) SLICE_PLACE_DENSITY=$(SLICE_PLACE_DENSITY) \
	  SDC_FILES="$(SLICE_FLOW_SDC)" \
	  $(OPENROAD) -log $(SLICE_DIR)/logs/5_1_global_place.log flow/slice_global_place.tcl
	@echo "slice: scan chains"
	@$(slice_env) $(OPENROAD_PYTHON) -log $(SLICE_DIR)/logs/5_2_stitch.log \
	  flow/scan.py stitch $(SLICE_DIR)/5_1_global_place.odb $(SLICE_DIR)/5_2_stitch.odb \
	  --chains $(SLICE_SCAN_CHAINS) --max-flops $(SLICE_SCAN_MAX_FLOPS) \
	  --order $(SLICE_DIR)/reports/scan_chains.txt
	@echo "slice: repair and detailed placement"
	@$(slice_env) SLICE_SIGNAL_MIN_LAYER=$(SLICE_SIGNAL_MIN_LAYER) SLICE_MAX_LAYER=$(SLICE_MAX_LAYER) \
	  SDC_FILES="$(SLICE_FLOW_SDC)" \
	  $(OPENROAD) -log $(SLICE_DIR)/logs/5_3_place.log flow/slice_place.tcl
	@for mode in $(SLICE_MODES); do \
	  $(slice_env) TIMING_DB=$@ TIMING_MODE=$$mode \
	  SDC_FILES="constraints/encap_slice_$$mode.sdc constraints/encap_slice_drive.sdc constraints/encap_slice_io.sdc" \
	  $(OPENROAD) -log $(SLICE_DIR)/logs/5_timing_$$mode.log flow/report_timing.tcl || exit 1; \
	done

# 6 global route
$(SLICE_DIR)/6_grt.stamp: $(SLICE_DIR)/5_place.odb FORCE
	$(call input_stamp,$< $(SLICE_SDC) flow/libs.tcl flow/read_sdc.tcl flow/slice_grt.tcl flow/midline.py,$(SLICE_SIGNAL_MIN_LAYER) $(SLICE_MAX_LAYER) $(SLICE_LAYER_ADJUSTMENT))

$(SLICE_DIR)/6_grt.odb: $(SLICE_DIR)/6_grt.stamp
	@echo "slice: global route"
	@$(slice_env) SLICE_SIGNAL_MIN_LAYER=$(SLICE_SIGNAL_MIN_LAYER) SLICE_MAX_LAYER=$(SLICE_MAX_LAYER) \
	  SLICE_LAYER_ADJUSTMENT=$(SLICE_LAYER_ADJUSTMENT) \
	  SDC_FILES="$(SLICE_FLOW_SDC)" \
	  $(OPENROAD) -log $(SLICE_DIR)/logs/6_grt.log flow/slice_grt.tcl
	@$(slice_env) $(OPENROAD_PYTHON) -log $(SLICE_DIR)/logs/6_midline.log \
	  flow/midline.py $@ $(SLICE_DIR)/reports/6_midline.txt

# back-end stage environment, both corners loaded
KIT_CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
slice_back_env = $(slice_env) \
  FLOW_LIBS_FAST="$(KIT_LIBS_FF) $(call macro_libs,$(SLICE_MACROS))" \
  SDC_FILES="$(SLICE_FLOW_SDC)" \
  SLICE_MIN_LAYER=$(SLICE_MIN_LAYER) SLICE_SIGNAL_MIN_LAYER=$(SLICE_SIGNAL_MIN_LAYER) \
  SLICE_CLOCK_MIN_LAYER=$(SLICE_CLOCK_MIN_LAYER) SLICE_MAX_LAYER=$(SLICE_MAX_LAYER) \
  SLICE_SETUP_MARGIN_PS=$(SLICE_SETUP_MARGIN_PS) SLICE_HOLD_MARGIN_PS=$(SLICE_HOLD_MARGIN_PS)

# 7 clock tree, SRAM clocks on the register tree, repair at both corners
SLICE_CLOCK_NAMES = SLICE_CLOCK_ROOT_BUFFER SLICE_CLOCK_SPINE_BUFFER SLICE_CLOCK_SPINE_BRANCHES SLICE_CLOCK_SPINE_SPAN_UM SLICE_CLOCK_GATE SLICE_CLOCK_DRIVER_BUFFER SLICE_CLOCK_MIDDLE_BUFFER SLICE_CLOCK_MIDDLE_LEAVES SLICE_CLOCK_MIDDLE_SPAN_UM SLICE_CLOCK_LEAF_BUFFER SLICE_CLOCK_LEAF_SINKS SLICE_CLOCK_LEAF_SPAN_UM SLICE_CLOCK_PAD_BUFFER SLICE_CLOCK_PAD_PS SLICE_CLOCK_H_RES SLICE_CLOCK_H_CAP SLICE_CLOCK_V_RES SLICE_CLOCK_V_CAP
SLICE_CLOCK_SETTINGS = $(foreach name,$(SLICE_CLOCK_NAMES),$($(name)))
# The trial global route must pass first, though the tree starts from the
# placed database.
$(SLICE_DIR)/7_cts.stamp: $(SLICE_DIR)/5_place.odb $(SLICE_DIR)/6_grt.odb FORCE
	$(call input_stamp,$< $(SLICE_SDC) flow/slice_libs.tcl flow/read_sdc.tcl flow/check_supply.tcl flow/slice_clock.tcl flow/clock_gates.tcl flow/clock_tree.tcl flow/slice_cts.tcl,$(SLICE_CLOCK_SETTINGS) $(SLICE_CLOCK_MIN_LAYER) $(SLICE_SRAM_EARLY_MIN_PS) $(SLICE_SRAM_EARLY_MAX_PS) $(SLICE_SRAM_EARLY_SLOW_MAX_PS) $(SLICE_SRAM_TRIES) $(SLICE_SRAM_TAP_BUFFER) $(SLICE_SRAM_CLOCK_BUFFER) $(SLICE_SETUP_MARGIN_PS) $(SLICE_HOLD_MARGIN_PS))

$(SLICE_DIR)/7_cts.odb: $(SLICE_DIR)/7_cts.stamp
	@echo "slice: clock tree and repair"
	@$(slice_back_env) $(foreach name,$(SLICE_CLOCK_NAMES),$(name)=$($(name))) \
	  SLICE_SRAM_EARLY_MIN_PS=$(SLICE_SRAM_EARLY_MIN_PS) SLICE_SRAM_EARLY_MAX_PS=$(SLICE_SRAM_EARLY_MAX_PS) \
	  SLICE_SRAM_EARLY_SLOW_MAX_PS=$(SLICE_SRAM_EARLY_SLOW_MAX_PS) SLICE_SRAM_TRIES=$(SLICE_SRAM_TRIES) \
	  SLICE_SRAM_TAP_BUFFER=$(SLICE_SRAM_TAP_BUFFER) SLICE_SRAM_CLOCK_BUFFER=$(SLICE_SRAM_CLOCK_BUFFER) \
	  $(OPENROAD) -log $(SLICE_DIR)/logs/7_cts.log flow/slice_cts.tcl

# 8 global route, repair, detailed route
$(SLICE_DIR)/8_route.stamp: $(SLICE_DIR)/7_cts.odb FORCE
	$(call input_stamp,$< $(SLICE_SDC) flow/slice_libs.tcl flow/read_sdc.tcl flow/check_supply.tcl flow/slice_route.tcl,$(SLICE_LAYER_ADJUSTMENT) $(SLICE_ROUTE_SETUP_GATE_PS) $(SLICE_ROUTE_HOLD_GATE_PS) $(SLICE_DROUTE_END_ITER) $(SLICE_SLEW_MARGIN_PCT))

$(SLICE_DIR)/8_route.odb: $(SLICE_DIR)/8_route.stamp
	@echo "slice: routing"
	@$(slice_back_env) SLICE_LAYER_ADJUSTMENT=$(SLICE_LAYER_ADJUSTMENT) \
	  SLICE_ROUTE_SETUP_GATE_PS=$(SLICE_ROUTE_SETUP_GATE_PS) SLICE_ROUTE_HOLD_GATE_PS=$(SLICE_ROUTE_HOLD_GATE_PS) \
	  SLICE_DROUTE_END_ITER=$(SLICE_DROUTE_END_ITER) SLICE_SLEW_MARGIN_PCT=$(SLICE_SLEW_MARGIN_PCT) \
	  $(OPENROAD) -log $(SLICE_DIR)/logs/8_route.log flow/slice_route.tcl

# 8e timing ECO on the routed database, used when SLICE_FINAL_SOURCE names it
$(SLICE_DIR)/8_eco.stamp: $(SLICE_DIR)/8_route.odb FORCE
	$(call input_stamp,$< $(SLICE_SDC) flow/slice_libs.tcl flow/read_sdc.tcl flow/check_supply.tcl flow/slice_eco.tcl,$(SLICE_SLEW_MARGIN_PCT) $(SLICE_ECO_SETUP_MARGIN_PS) $(SLICE_ECO_HOLD_MARGIN_PS) $(SLICE_DROUTE_END_ITER))

$(SLICE_DIR)/8_eco.odb: $(SLICE_DIR)/8_eco.stamp
	@echo "slice: timing ECO"
	@$(slice_back_env) SLICE_SLEW_MARGIN_PCT=$(SLICE_SLEW_MARGIN_PCT) \
	  SLICE_ECO_SETUP_MARGIN_PS=$(SLICE_ECO_SETUP_MARGIN_PS) SLICE_ECO_HOLD_MARGIN_PS=$(SLICE_ECO_HOLD_MARGIN_PS) \
	  SLICE_DROUTE_END_ITER=$(SLICE_DROUTE_END_ITER) \
	  $(OPENROAD) -log $(SLICE_DIR)/logs/8_eco.log flow/slice_eco.tcl

# 8s threshold voltage swaps on the routed database, no new routing, used
# when SLICE_FINAL_SOURCE names it
$(SLICE_DIR)/8_swap.stamp: $(SLICE_DIR)/8_route.odb FORCE
	$(call input_stamp,$< $(SLICE_SDC) flow/slice_libs.tcl flow/read_sdc.tcl flow/swap_procs.tcl flow/slice_swap.tcl flow/swap_apply.tcl,$(SLICE_SWAP_SETUP_MARGIN_PS) $(SLICE_SWAP_HOLD_MARGIN_PS) $(SLICE_SWAP_SETUP_TARGET_PS))

$(SLICE_DIR)/8_swap.odb: $(SLICE_DIR)/8_swap.stamp
	@echo "slice: threshold voltage swaps"
	@$(slice_back_env) SLICE_SWAP_SETUP_MARGIN_PS=$(SLICE_SWAP_SETUP_MARGIN_PS) \
	  SLICE_SWAP_HOLD_MARGIN_PS=$(SLICE_SWAP_HOLD_MARGIN_PS) SLICE_SWAP_SETUP_TARGET_PS=$(SLICE_SWAP_SETUP_TARGET_PS) \
	  $(OPENROAD) -log $(SLICE_DIR)/logs/8_swap.log flow/slice_swap.tcl
	@SWAP_SOURCE=$(SLICE_DIR)/8_route.odb SWAP_CELLS=$(SLICE_DIR)/8_swap_cells.txt SWAP_OUTPUT=$@ \
	  $(OPENROAD) -log $(SLICE_DIR)/logs/8_swap_apply.log flow/swap_apply.tcl

# 9 fill, final database, netlist and parasitics
$(SLICE_DIR)/9_final.stamp: $(SLICE_DIR)/$(SLICE_FINAL_SOURCE) FORCE
	$(call input_stamp,$< $(SLICE_SDC) flow/slice_libs.tcl flow/read_sdc.tcl flow/check_supply.tcl flow/slice_clock.tcl flow/slice_final.tcl,'$(SLICE_FILL_CELLS)')

$(SLICE_DIR)/6_final.odb: $(SLICE_DIR)/9_final.stamp
	@echo "slice: fill and final database"
	@$(slice_back_env) FINAL_SOURCE=$(SLICE_FINAL_SOURCE) SLICE_FILL_CELLS="$(SLICE_FILL_CELLS)" \
	  $(OPENROAD) -log $(SLICE_DIR)/logs/9_final.log flow/slice_final.tcl

# GDS from the final DEF and the kit's cell layouts
$(SLICE_DIR)/6_final.gds: $(SLICE_DIR)/6_final.odb flow/slice_gds.py
	@echo "slice: GDS"
	@GDS_TOP=$(SLICE_TOP) GDS_DEF=$(SLICE_DIR)/6_final.def GDS_OUT=$(@:.gds=.tmp.gds) \
	  GDS_TECH_FILE=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  GDS_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(call macro_lefs,$(SLICE_MACROS))" \
	  GDS_CELLS="$(KIT_CELL_GDS)" GDS_ALLOW_EMPTY='fakeram.*' \
	  klayout -zz -r flow/slice_gds.py > $(SLICE_DIR)/logs/9_gds.log 2>&1 || { tail $(SLICE_DIR)/logs/9_gds.log; exit 1; }
	@grep '^gds:' $(SLICE_DIR)/logs/9_gds.log | grep -v merged
	@mv $(@:.gds=.tmp.gds) $@

# 10 abstract and timing views for the top, one corner a session
# Slews at the slice pins, ps: the clock pin's is the top tap's at SS
# (24.2 to 24.7 ps on the routed top of make signoff at commit cab5e18;
# 17.9 to 18.3 at TT and 14.9 to 15.3 at FF in make signoff 6, which moves
# the slack through the slice pins by about 1 ps, runs/slice_views_3.rst).
# The check arcs are tables over the data input slews listed, and the
# views hold the top to the inputs' limit, the last of them, and to the
# kit's 320 ps on the outputs. A model has one clock-to-output arc at each
# output, so each corner has two views: the late one with each output's
# latest arrival, read for setup, and the early one with its earliest,
# read for hold (read_liberty -max and -min). The view of a corner that
# the top's flow and sign-off read, one a corner, is the late one at SS
# and TT and the early one at FF, which decides hold (runs/slice_views_1.rst).
SLICE_VIEW_SDC = constraints/encap_slice_mbist.sdc constraints/encap_slice_io.sdc
SLICE_VIEW_CLK_SLEW_PS = 25
SLICE_VIEW_CHECK_SLEWS_PS = 0 40 80 150
SLICE_VIEW_INPUT_SLEW_LIMIT_PS = 150
SLICE_VIEW_OUTPUT_SLEW_LIMIT_PS = 320
# the merge of one corner's models: $(1) folder, $(2) corner, $(3) output
# arcs (max or min), $(4) view, $(5) further options
slice_view_merge = python3 flow/view_merge.py \
  $(foreach slew,$(SLICE_VIEW_CHECK_SLEWS_PS),--model $(slew)=$(1)/$(SLICE_TOP)_$(2)_slew$(slew).lib) \
  --derate $(1)/$(SLICE_TOP)_$(2)_derate.txt --arrivals $(1)/$(SLICE_TOP)_$(2)_outputs.txt --output-arcs $(3) \
  --input-slew-limit $(SLICE_VIEW_INPUT_SLEW_LIMIT_PS) --output-slew-limit $(SLICE_VIEW_OUTPUT_SLEW_LIMIT_PS) --output $(4) $(5)
view_env = VIEW_CLK_SLEW_PS=$(SLICE_VIEW_CLK_SLEW_PS) VIEW_CHECK_SLEWS_PS="$(SLICE_VIEW_CHECK_SLEWS_PS)"
SLICE_VIEW_SETTINGS = $(SLICE_VIEW_CLK_SLEW_PS) '$(SLICE_VIEW_CHECK_SLEWS_PS)' $(SLICE_VIEW_INPUT_SLEW_LIMIT_PS) $(SLICE_VIEW_OUTPUT_SLEW_LIMIT_PS) early-late
# the early and late view of one corner: $(1) folder, $(2) corner, $(3) view stem
slice_view_pair = for side in early:min late:max; do \
	    IFS=: read name arcs <<< "$$side"; \
	    $(call slice_view_merge,$(1),$(2),$$arcs,$(3)_$$name.lib,--library-name $$(basename $(3))_$$name) || exit 1; \
	  done
slice_view_libs = $(KIT_LIBS_$(1)) $(call macro_libs,$(SLICE_MACROS))
$(SLICE_DIR)/views_final.stamp: $(SLICE_DIR)/6_final.odb FORCE
	$(call input_stamp,$< $(SLICE_VIEW_SDC) flow/views.tcl flow/view_merge.py,$(SLICE_VIEW_SETTINGS))

$(SLICE_DIR)/$(SLICE_TOP)_slow.lib: $(SLICE_DIR)/views_final.stamp
	@for view in slow:SS:1:max typical:TT:0:max fast:FF:0:min; do \
	  IFS=: read corner kit lef arcs <<< "$$view"; \
	  echo "slice: $$corner view"; \
	  case $$kit in SS) libs="$(call slice_view_libs,SS)";; TT) libs="$(call slice_view_libs,TT)";; FF) libs="$(call slice_view_libs,FF)";; esac; \
	  VIEW_CORNER=$$corner VIEW_SOURCE=$(SLICE_DIR)/6_final.odb VIEW_CLOCKS=propagated \
	  VIEW_LIBS="$$libs" VIEW_SDC="$(SLICE_VIEW_SDC)" VIEW_LEF=$$lef $(view_env) \
	  SLICE_BUILD=$(SLICE_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -log $(SLICE_DIR)/logs/10_views_$$corner.log flow/views.tcl > /dev/null || exit 1; \
	  $(call slice_view_merge,$(SLICE_DIR),$${corner},$$arcs,$(SLICE_DIR)/$(SLICE_TOP)_$${corner}.lib) || exit 1; \
	  $(call slice_view_pair,$(SLICE_DIR),$${corner},$(SLICE_DIR)/$(SLICE_TOP)_$${corner}); \
	done

# layout picture of the routed slice
slice_route_image: $(SLICE_DIR)/6_final.odb
	@QT_QPA_PLATFORM=offscreen IMAGE_DB=$< IMAGE_PNG=runs/encap_slice_route.png \
	  $(OPENROAD) flow/save_image.tcl

# floorplan and scan targets on the placed slice
slice_check: $(SLICE_DIR)/5_place.odb
	@$(OPENROAD_PYTHON) scripts/check_floorplan.py \
	  --settings flow/slice.mk --start $(SLICE_DIR)/4_scan.odb \
	  --placed $< --chains $(SLICE_DIR)/reports/scan_chains.txt

# layout picture of the placed slice
slice_image: $(SLICE_DIR)/5_place.odb
	@QT_QPA_PLATFORM=offscreen IMAGE_DB=$< IMAGE_PNG=runs/encap_slice_place.png \
	  $(OPENROAD) flow/save_image.tcl

slice_synth: $(SLICE_DIR)/1_synth.v
slice_floorplan: $(SLICE_DIR)/2_floorplan.odb
slice_pdn: $(SLICE_DIR)/3_pdn.odb
slice_scan: $(SLICE_DIR)/4_scan.odb
slice_place: $(SLICE_DIR)/5_place.odb
slice_grt: $(SLICE_DIR)/6_grt.odb
slice_cts: $(SLICE_DIR)/7_cts.odb
slice_route: $(SLICE_DIR)/8_route.odb
slice_eco: $(SLICE_DIR)/8_eco.odb
slice_swap: $(SLICE_DIR)/8_swap.odb
slice_final: $(SLICE_DIR)/6_final.odb $(SLICE_DIR)/6_final.gds $(SLICE_DIR)/$(SLICE_TOP)_slow.lib
slice_gds: $(SLICE_DIR)/6_final.gds
slice_handoff: $(SLICE_DIR)/$(SLICE_TOP)_slow.lib
place: slice_place

.PHONY: slice_synth slice_floorplan slice_pdn slice_scan slice_place slice_grt slice_check slice_image place FORCE
.PHONY: slice_cts slice_route slice_eco slice_swap slice_final slice_gds slice_handoff slice_route_image
FORCE:

-include flow/flow_top.mk
