# Clock buffer line on routed M6 and M7

SHELL := /bin/bash
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow

CLOCK_LINE_DIR = $(BUILD)/clock_line
CLOCK_LINE_KIT = $(FLOW_HOME)/platforms/asap7
# Take the extraction rules that the kit's own settings name
CLOCK_LINE_RCX_SETTING = $(shell sed -n 's/^export RCX_RULES *= *//p' $(CLOCK_LINE_KIT)/config.mk)
CLOCK_LINE_RCX_RULES = $(strip $(subst $$(PLATFORM_DIR),$(CLOCK_LINE_KIT),$(CLOCK_LINE_RCX_SETTING)))

CLOCK_LINE_STAGES = 8
CLOCK_LINE_INPUT_SLEW_PS = 30
CLOCK_LINE_BUFFERS = BUFx16f_L BUFx24_L BUFx16f_SL BUFx24_SL
CLOCK_LINE_SPACINGS = 75 100 150 200 300
CLOCK_LINE_WIDTHS = 1 2

# Run three times width only at 150 um, to show the trend without a full column
CLOCK_LINE_WIDE = $(foreach buffer,$(CLOCK_LINE_BUFFERS),$(buffer)_150_M6_3)
CLOCK_LINE_HORIZONTAL = $(foreach buffer,$(CLOCK_LINE_BUFFERS),\
  $(foreach spacing,$(CLOCK_LINE_SPACINGS),\
  $(foreach width,$(CLOCK_LINE_WIDTHS),$(buffer)_$(spacing)_M6_$(width)))) $(CLOCK_LINE_WIDE)

# The vertical runs take the best horizontal spacing and width, which the
# clock_line target passes in once the horizontal runs are summarized.
CLOCK_LINE_BEST_SPACING ?= 100
CLOCK_LINE_BEST_WIDTH ?= 1
CLOCK_LINE_VERTICAL = $(foreach buffer,$(CLOCK_LINE_BUFFERS),\
  $(buffer)_$(CLOCK_LINE_BEST_SPACING)_M7_$(CLOCK_LINE_BEST_WIDTH))

# Run at most two processes of three threads each
CLOCK_LINE_JOBS = 2
CLOCK_LINE_OPENROAD = openroad -no_init -exit -threads 3
CLOCK_LINE_STA = sta -no_init -no_splash -exit

# Take the case fields from a name such as BUFx24_SL_100_M6_2
case_field = $(word $(1),$(subst _, ,$(2)))
case_vt_lib = $(if $(filter SL,$(call case_field,2,$(1))),SLVT,LVT)
case_libs = $(CLOCK_LINE_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(call case_vt_lib,$(1))_$(2)_nldm_220122.lib.gz

clock_line:
	@mkdir -p $(CLOCK_LINE_DIR)
	@status=0; \
	echo "clock_line: horizontal runs"; \
	$(MAKE) --no-print-directory -f scripts/clock_line.mk -k -j $(CLOCK_LINE_JOBS) \
	  $(addprefix $(CLOCK_LINE_DIR)/,$(addsuffix /timing_FF.txt,$(CLOCK_LINE_HORIZONTAL))) || status=1; \
	best=$$(python3 flow/clock_line.py best $(CLOCK_LINE_DIR) --stages $(CLOCK_LINE_STAGES) \
	  --cases $(CLOCK_LINE_HORIZONTAL)) || status=1; \
	if [ -z "$$best" ]; then echo "clock_line: no horizontal case to choose from"; exit 1; fi; \
	set -- $$best; \
	echo "clock_line: vertical runs at $$1 um spacing and $$2 times width"; \
	$(MAKE) --no-print-directory -f scripts/clock_line.mk -k -j $(CLOCK_LINE_JOBS) \
	  CLOCK_LINE_BEST_SPACING=$$1 CLOCK_LINE_BEST_WIDTH=$$2 clock_line_vertical || status=1; \
	python3 flow/clock_line.py summary $(CLOCK_LINE_DIR) --stages $(CLOCK_LINE_STAGES) \
	  --cases $(CLOCK_LINE_HORIZONTAL) $(foreach buffer,$(CLOCK_LINE_BUFFERS),$(buffer)_$$1_M7_$$2) \
	  | tee $(CLOCK_LINE_DIR)/summary.txt; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	exit $$status

clock_line_vertical: $(addprefix $(CLOCK_LINE_DIR)/,$(addsuffix /timing_FF.txt,$(CLOCK_LINE_VERTICAL)))

.PHONY: clock_line clock_line_vertical

# Keep each case's SPEF beside its timing
.PRECIOUS: $(CLOCK_LINE_DIR)/%/clock_line.spef

# Build, route and extract one case
$(CLOCK_LINE_DIR)/%/clock_line.spef: flow/clock_line.tcl
	@mkdir -p $(@D)
	@echo "clock_line: $* route and extract"
	@FLOW_TECH_LEF=$(CLOCK_LINE_KIT)/lef/asap7_tech_1x_201209.lef \
	FLOW_CELL_LEFS="$(foreach vt,L SL,$(CLOCK_LINE_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
	FLOW_LIBS="$(call case_libs,$*,SS)" \
	PLATFORM_DIR=$(CLOCK_LINE_KIT) RCX_RULES=$(CLOCK_LINE_RCX_RULES) \
	LINE_DIR=$(@D) LINE_STAGES=$(CLOCK_LINE_STAGES) \
	LINE_BUFFER=$(call case_field,1,$*)_ASAP7_75t_$(call case_field,2,$*) \
	LINE_LOAD=BUFx8_ASAP7_75t_$(call case_field,2,$*) \
	LINE_SPACING_UM=$(call case_field,3,$*) LINE_LAYER=$(call case_field,4,$*) \
	LINE_WIDTH=$(call case_field,5,$*) \
	$(CLOCK_LINE_OPENROAD) -log $(@D)/route.log flow/clock_line.tcl > /dev/null 2>&1 \
	  || { tail -5 $(@D)/route.log; echo "clock_line: $* failed, see $(@D)/route.log"; rm -f $@; exit 1; }
	@grep "detailed route violations" $(@D)/route.log | sed "s|^clock_line:|clock_line: $*|"

# Time one case at each corner
$(CLOCK_LINE_DIR)/%/timing_FF.txt: $(CLOCK_LINE_DIR)/%/clock_line.spef flow/clock_line_sta.tcl
	@for corner in SS FF; do \
	  FLOW_LIBS="$(call case_libs,$*,$${corner})" LINE_DIR=$(@D) LINE_CORNER=$$corner \
	  LINE_STAGES=$(CLOCK_LINE_STAGES) LINE_INPUT_SLEW_PS=$(CLOCK_LINE_INPUT_SLEW_PS) \
	  $(CLOCK_LINE_STA) flow/clock_line_sta.tcl > $(@D)/timing_$$corner.log 2>&1 \
	    || { tail -5 $(@D)/timing_$$corner.log; echo "clock_line: $* timing at $$corner failed"; exit 1; }; \
	  grep "ps per 100 um" $(@D)/timing_$$corner.log | sed "s|^clock_line:|clock_line: $*|"; \
	done
