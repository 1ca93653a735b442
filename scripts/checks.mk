# Project checks beside the sign-off command

CHECK_DIR = $(BUILD)/checks
CHECK_SLICE_DIR = $(BUILD)/encap_slice
CHECK_TOP_DIR = $(BUILD)/encap_table
CHECK_PYTHON = openroad -python -exit -threads 1
CHECK_QUIET = grep -v -e '^OpenROAD ' -e '^Features included' -e 'licensed under' -e 'ORD-00[34]' -e '^\[INFO ODB' -e '^swig/python'

# The final databases replace the placed ones once they exist.
CHECK_SLICE_DB ?= $(firstword $(wildcard $(CHECK_SLICE_DIR)/6_final.odb) $(CHECK_SLICE_DIR)/5_place.odb)
CHECK_TOP_DB ?= $(firstword $(wildcard $(CHECK_TOP_DIR)/6_final.odb) $(CHECK_TOP_DIR)/5_place.odb)
CHECK_SLICE_CHAINS = $(CHECK_SLICE_DIR)/reports/scan_chains.txt
CHECK_TOP_CHAINS = $(CHECK_TOP_DIR)/reports/scan_chains.txt
CHECK_SLICE_LEF = $(CHECK_SLICE_DIR)/encap_slice.lef

# scan shift through every chain of the slice, then of the top with the
# slice netlist linked in
check_scan: $(CHECK_SLICE_DB) $(CHECK_TOP_DB)
	@status=0; \
	echo "check_scan: slice $(CHECK_SLICE_DB)"; \
	python3 scripts/check_scan_shift.py --design encap_slice --netlist $(CHECK_SLICE_DB) \
	  --chains $(CHECK_SLICE_CHAINS) --work $(CHECK_DIR)/scan_slice || status=1; \
	echo "check_scan: top $(CHECK_TOP_DB)"; \
	python3 scripts/check_scan_shift.py --design encap_table --netlist $(CHECK_TOP_DB) \
	  --chains $(CHECK_TOP_CHAINS) --block $(CHECK_SLICE_DB):$(CHECK_SLICE_CHAINS) \
	  --work $(CHECK_DIR)/scan_table || status=1; \
	exit $$status

# four-state reset simulation of the top RTL
check_xprop:
	@tests/xprop/check_xprop.sh $(CHECK_DIR)/xprop

# test muxes on SRAM inputs, synthesized and placed or final netlists
check_test_mux: $(CHECK_SLICE_DIR)/1_synth.v $(CHECK_SLICE_DB) $(CHECK_TOP_DIR)/1_synth.v $(CHECK_TOP_DB)
	@status=0; \
	for netlist in $(CHECK_SLICE_DIR)/1_synth.v $(CHECK_SLICE_DB); do \
	  $(CHECK_PYTHON) scripts/check_test_mux.py --netlist $$netlist --top encap_slice 2>&1 | $(CHECK_QUIET); \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	for netlist in $(CHECK_TOP_DIR)/1_synth.v $(CHECK_TOP_DB); do \
	  $(CHECK_PYTHON) scripts/check_test_mux.py --netlist $$netlist --top encap_table \
	    --lef $(CHECK_SLICE_LEF) 2>&1 | $(CHECK_QUIET); \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	exit $$status

# SLVT share of each level and of the assembled block
check_vt: $(CHECK_SLICE_DB) $(CHECK_TOP_DB)
	@python3 scripts/check_vt_mix.py $(CHECK_TOP_DB) --block $(CHECK_SLICE_DB) --work $(CHECK_DIR)/vt

# outline, slice row, channels, pins and layers of the top
check_top_floorplan: $(CHECK_TOP_DB)
	@$(CHECK_PYTHON) scripts/check_top_floorplan.py --placed $(CHECK_TOP_DB) 2>&1 | $(CHECK_QUIET); \
	exit $${PIPESTATUS[0]}

checks: check_scan check_xprop check_test_mux check_vt check_top_floorplan check_mbist_gate

# Each check gets one bad input and passes here only when it fails with the
# expected message. A failure for any other reason, a crash for instance,
# fails the target.
CHECK_FAIL_DIR = $(CHECK_DIR)/fails
define expect_failure
	@mkdir -p $(CHECK_FAIL_DIR)
	@if $(2) > $(CHECK_FAIL_DIR)/$(1).log 2>&1; then \
	  echo "checks_fail: $(1) passed a bad input"; exit 1; \
	elif grep -E -q '$(3)' $(CHECK_FAIL_DIR)/$(1).log; then \
	  grep -E '$(3)' $(CHECK_FAIL_DIR)/$(1).log | head -n 3; echo "checks_fail: $(1) failed as expected"; \
	else \
	  tail -n 5 $(CHECK_FAIL_DIR)/$(1).log; echo "checks_fail: $(1) failed for another reason"; exit 1; \
	fi
endef

# a chain file one flop short of chain 0
SCAN_BAD_RUN = python3 scripts/check_scan_shift.py --design encap_slice --netlist $(CHECK_SLICE_DB) \
  --chains $(CHECK_FAIL_DIR)/scan_chains.txt --work $(CHECK_FAIL_DIR)/scan
check_scan_fails: $(CHECK_SLICE_DB)
	@mkdir -p $(CHECK_FAIL_DIR)
	awk '!(/^0 / && ++seen == 1)' $(CHECK_SLICE_CHAINS) > $(CHECK_FAIL_DIR)/scan_chains.txt
	$(call expect_failure,scan,$(SCAN_BAD_RUN),^scan: chain 0 length 459: .*FAIL)

# no reset at all
check_xprop_fails:
	$(call expect_failure,xprop,tests/xprop/check_xprop.sh $(CHECK_FAIL_DIR)/xprop +no_reset,^xprop: .* unknown at .*FAIL)

# scan_en gating one read data bit and one address bit of bank 0
TEST_MUX_BAD_RUN = $(CHECK_PYTHON) scripts/check_test_mux.py --netlist $(CHECK_FAIL_DIR)/slice_test_mux.odb
check_test_mux_fails: $(CHECK_SLICE_DB)
	@mkdir -p $(CHECK_FAIL_DIR)
	BAD_SOURCE=$(CHECK_SLICE_DB) BAD_CASE=test_mux BAD_OUTPUT=$(CHECK_FAIL_DIR)/slice_test_mux.odb \
	  openroad -no_init -exit scripts/bad_database.tcl | grep '^bad database:'
	$(call expect_failure,test_mux,$(TEST_MUX_BAD_RUN),rd_out\[0\] reaches bad_read_gate)
	@grep -F 'g_bank\[0\].u_sram.u_ram/addr_in[0] has' $(CHECK_FAIL_DIR)/test_mux.log \
	  || { echo "checks_fail: test_mux missed the added address gate"; exit 1; }

# every RVT cell of the synthesized slice turned SLVT
check_vt_fails: $(CHECK_SLICE_DIR)/1_synth.v
	@mkdir -p $(CHECK_FAIL_DIR)
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $< > $(CHECK_FAIL_DIR)/slice_slvt.v
	$(call expect_failure,vt,python3 scripts/check_vt_mix.py $(CHECK_FAIL_DIR)/slice_slvt.v,SLVT [0-9.]+% .*FAIL)

# the east slice moved 4 um east
TOP_FLOORPLAN_BAD_RUN = $(CHECK_PYTHON) scripts/check_top_floorplan.py --placed $(CHECK_FAIL_DIR)/top_channel.odb
check_top_floorplan_fails: $(CHECK_TOP_DB)
	@mkdir -p $(CHECK_FAIL_DIR)
	BAD_SOURCE=$(CHECK_TOP_DB) BAD_CASE=channel BAD_OUTPUT=$(CHECK_FAIL_DIR)/top_channel.odb \
	  openroad -no_init -exit scripts/bad_database.tcl | grep '^bad database:'
	$(call expect_failure,top_floorplan,$(TOP_FLOORPLAN_BAD_RUN),channels: .*FAIL)

checks_fail: check_scan_fails check_xprop_fails check_test_mux_fails check_vt_fails check_top_floorplan_fails

.PHONY: check_scan check_xprop check_test_mux check_vt check_top_floorplan checks
.PHONY: check_scan_fails check_xprop_fails check_test_mux_fails check_vt_fails check_top_floorplan_fails checks_fail

# Synchronizer first stages of the synthesized top, each in a sync_2ff. The
# slice is a black box there, so it is linked as a stand-in LEF made from
# its ports.
SYNC_DIR = $(CHECK_DIR)/sync_wrappers
SYNC_PORTS = $(SYNC_DIR)/$(SLICE_TOP)_ports.json
SYNC_RUN = FLOW_TECH_LEF=$(KIT_TECH_LEF) FLOW_CELL_LEFS="$(KIT_CELL_LEFS)" \
  FLOW_MACRO_LEFS="$(call macro_lefs,$(TOP_MACROS))" FLOW_LIBS="$(KIT_LIBS_SS) $(call macro_libs,$(TOP_MACROS))" \
  $(CHECK_PYTHON) scripts/check_sync_wrappers.py --top $(TOP_DESIGN) --block $(SLICE_TOP):$(SYNC_PORTS) --work $(SYNC_DIR)

$(SYNC_PORTS): $(SLICE_RTL) flow/cells/clock_gate.v
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -lib $(call macro_libs,$(SLICE_MACROS)); \
	  read_slang -D SYNTHESIS --top $(SLICE_TOP) --blackboxed-module $(SLICE_TOP) --ignore-assertions $^; \
	  write_json $@"

sync_wrappers: $(CHECK_TOP_DIR)/1_synth.v $(SYNC_PORTS)
	@$(SYNC_RUN) --netlist $< 2>&1 | $(CHECK_QUIET); \
	exit $${PIPESTATUS[0]}

# The top of 49183fb, whose core reset passed a plain flip-flop
# (core_reset_stage_n) before its sync_2ff existed, synthesized as the flow
# does in a build folder of its own.
SYNC_OLD_BUILD = $(SYNC_DIR)/49183fb
SYNC_OLD_RTL = $(filter-out rtl/encap_table.sv rtl/bcast_pipe.sv rtl/sync_2ff.sv,$(TOP_RTL)) \
  $(addprefix tests/sync_wrappers/,encap_table_49183fb.sv bcast_pipe_49183fb.sv sync_2ff_49183fb.sv)
sync_wrappers_fails: $(SYNC_PORTS)
	@mkdir -p $(SYNC_OLD_BUILD)
	@echo "sync_wrappers_fails: synthesis of the top of 49183fb, log in $(SYNC_OLD_BUILD)/synth.log"
	@$(MAKE) --no-print-directory top_synth BUILD=$(SYNC_OLD_BUILD) TOP_RTL="$(SYNC_OLD_RTL)" > $(SYNC_OLD_BUILD)/synth.log 2>&1 \
	  || { tail -n 5 $(SYNC_OLD_BUILD)/synth.log; echo "sync_wrappers_fails: synthesis failed"; exit 1; }
	@grep -E '^(cells|flops) ' $(SYNC_OLD_BUILD)/encap_table/reports/1_synth_cells.txt
	$(call expect_failure,sync_wrappers,$(SYNC_RUN) --netlist $(SYNC_OLD_BUILD)/encap_table/1_synth.v --work $(SYNC_OLD_BUILD),^sync wrappers: outside a sync_2ff: core_reset_stage_n$$)

.PHONY: sync_wrappers sync_wrappers_fails
