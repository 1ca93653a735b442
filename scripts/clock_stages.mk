# Clock launch paths stage by stage across both levels

STAGES_DIR = $(BUILD)/clock_stages
STAGES_SLICE = u_slice3
STAGES_SLICE_SRAM = g_bank[7].u_sram.u_ram
# the build named in the tables
STAGES_BUILD ?= in $(BUILD)
STAGES_SCRIPTS = $(shell git describe --always --dirty 2>/dev/null || echo unknown)
STAGES_PYTHON = openroad -python -exit -threads 1
STAGES_QUIET = grep -v -e '^OpenROAD ' -e '^Features included' -e 'licensed under' -e 'ORD-00[34]' -e '^\[INFO ODB' -e '^swig/python'

# Time the launch paths, reading both levels as flat timing does in func
# at SS: $(1) output folder
define stages_timing
$(flat_env) FLAT_MODE=func FLAT_CORNER=slow FLAT_LIBS="$(call flat_libs,SS)" FLAT_SDC="$(call top_sdc,func)" \
  STAGES_DIR=$(1) STAGES_SLICE=$(STAGES_SLICE) STAGES_SLICE_SRAM='$(STAGES_SLICE_SRAM)' \
  sta -no_init -no_splash -exit -threads 1 scripts/clock_stages.tcl > $(1)/timing.log 2>&1
endef

# Measure the routed wires and merge them with the timing: $(1) top
# database, $(2) slice database, $(3) output folder, $(4) timing folder
define stages_wires
$(STAGES_PYTHON) scripts/clock_wires.py --top-db $(1) --slice-db $(2) --slice-master $(SLICE_TOP) \
  --timing $(4)/timing.txt --registers $(4)/registers.txt --slice-pins $(4)/slice_pins.txt \
  --run "build $(STAGES_BUILD), scripts at $(STAGES_SCRIPTS)" \
  --wires $(3)/wires.txt --stages $(3)/stages.txt
endef

clock_stages: $(TOP_DIR)/6_final.odb $(SLICE_DIR)/6_final.odb
	@mkdir -p $(STAGES_DIR)
	@rm -f $(addprefix $(STAGES_DIR)/,timing.txt registers.txt slice_pins.txt wires.txt stages.txt)
	@echo "clock_stages: launch paths at SS in func, log in $(STAGES_DIR)/timing.log"
	@$(call stages_timing,$(STAGES_DIR)); status=$$?; \
	grep '^clock_stages:' $(STAGES_DIR)/timing.log; \
	[ $$status -eq 0 ] && grep -q '^clock_stages: PASS' $(STAGES_DIR)/timing.log
	@echo "clock_stages: routed wires of both levels"
	@$(call stages_wires,$(TOP_DIR)/6_final.odb,$(SLICE_DIR)/6_final.odb,$(STAGES_DIR),$(STAGES_DIR)) 2>&1 \
	  | $(STAGES_QUIET) | tee $(STAGES_DIR)/wires.log; \
	[ $${PIPESTATUS[0]} -eq 0 ] && grep -q '^clock_wires: PASS' $(STAGES_DIR)/wires.log

# Feed the timing a missing slice SPEF and the wires the top's clock tree
# database, which has no routes, and pass only when each fails with the
# expected message. The second run reads the timing of clock_stages.
clock_stages_fails: FLAT_SLICE_SPEF = $(STAGES_DIR)/fails/missing.spef
clock_stages_fails: $(TOP_DIR)/6_final.odb $(SLICE_DIR)/6_final.odb
	@mkdir -p $(STAGES_DIR)/fails
	@if ( $(call stages_timing,$(STAGES_DIR)/fails) ); then \
	  echo "clock_stages_fails: passed without the slice SPEF"; exit 1; fi
	@grep "FAIL can't read $(FLAT_SLICE_SPEF)" $(STAGES_DIR)/fails/timing.log
	@if $(call stages_wires,$(TOP_DIR)/7_cts.odb,$(SLICE_DIR)/6_final.odb,$(STAGES_DIR)/fails,$(STAGES_DIR)) \
	    > $(STAGES_DIR)/fails/wires.log 2>&1; then \
	  echo "clock_stages_fails: passed on a database without routes"; exit 1; fi
	@grep "FAIL net .* has no wire" $(STAGES_DIR)/fails/wires.log
	@echo "clock_stages_fails: failed as expected on both inputs"

.PHONY: clock_stages clock_stages_fails
