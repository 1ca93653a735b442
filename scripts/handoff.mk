# Hand-off views, budgets and pin maps

HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_SLICE = $(HANDOFF_DIR)/$(SLICE_TOP)
HANDOFF_TOP = $(HANDOFF_DIR)/$(TOP_DESIGN)
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift mbist
HANDOFF_THREADS = 3
OPENROAD_HANDOFF = openroad -no_init -exit -threads $(HANDOFF_THREADS)

# Every view is written from the final databases as they stand. The flow's
# targets are never prerequisites here, since their stamps would rerun
# the flow. A stamp of each level's inputs takes their place.
define handoff_stamp
	@mkdir -p $(@D) $(HANDOFF_DIR)/logs
	@for file in $(1); do [ -f $$file ] || { echo "handoff: missing $$file"; exit 1; }; done
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: $(@D) inputs changed"; fi
endef

# Note the commit and the state of the work tree for each file written.
define handoff_record
	@commit=$$(git rev-parse HEAD) && \
	dirty=$$(if [ -n "$$(git status --porcelain)" ]; then echo dirty; else echo clean; fi) && \
	for file in $(1); do echo "$$file $$commit $$dirty" >> $(HANDOFF_DIR)/built.txt; done
endef

# Write the abstract, the netlist and the one extraction: $(1) level,
# $(2) final database
define handoff_abstract
	@echo "handoff: $(1) abstract, netlist and parasitics"
	@HANDOFF_LEVEL=$(1) HANDOFF_SOURCE=$(2) HANDOFF_OUT=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD_HANDOFF) -log $(HANDOFF_DIR)/logs/$(1)_abstract.log scripts/handoff_abstract.tcl > /dev/null \
	  || { tail -n 20 $(HANDOFF_DIR)/logs/$(1)_abstract.log; exit 1; }
	$(call handoff_record,$(@D)/$(1).lef $(@D)/$(1).v $(@D)/$(1).spef)
endef

# Write the timing models of each corner, each corner in a session of its
# own: $(1) level, $(2) final database, $(3) SDC, $(4) views beside the
# kit's, $(5) late and $(6) early views of blocks, with CORNER for the
# corner's name. The session writes the late model and the arrivals at
# the outputs, from which scripts/handoff_early.py writes the early model
# and the corner's single model: the late one at SS and TT, the early one
# at FF, the corner that decides hold.
handoff_models = $(foreach corner,$(HANDOFF_CORNERS),$(foreach side,_ _early _late,$(1)_$(corner)$(side:_=).lib))
define handoff_liberty
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff: $(1) timing models at $$corner"; \
	  case $$corner in ss) kit="$(KIT_LIBS_SS)";; tt) kit="$(KIT_LIBS_TT)";; ff) kit="$(KIT_LIBS_FF)";; esac; \
	  HANDOFF_LEVEL=$(1) HANDOFF_SOURCE=$(2) HANDOFF_OUT=$(@D) HANDOFF_CORNER=$$corner \
	  HANDOFF_LIBS="$$kit $(subst CORNER,$${corner},$(4))" HANDOFF_SDC="$(3)" \
	  HANDOFF_LATE_LIBS="$(subst CORNER,$${corner},$(5))" HANDOFF_EARLY_LIBS="$(subst CORNER,$${corner},$(6))" \
	  HANDOFF_SPEF=$(@D)/$(1).spef PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD_HANDOFF) -log $(HANDOFF_DIR)/logs/$(1)_$$corner.log scripts/handoff_liberty.tcl > /dev/null \
	    || { tail -n 20 $(HANDOFF_DIR)/logs/$(1)_$$corner.log; exit 1; }; \
	  python3 scripts/handoff_early.py --late $(@D)/$(1)_$${corner}_late.lib \
	    --arrivals $(@D)/models/$(1)_$${corner}_outputs.txt --early $(@D)/$(1)_$${corner}_early.lib \
	    --library $(1)_$$corner --single $(@D)/$(1)_$$corner.lib \
	    --single-side $$([ $$corner = ff ] && echo early || echo late) || exit 1; \
	done
	$(call handoff_record,$(call handoff_models,$(@D)/$(1)))
endef

# Copy the layout and join each mode's constraints into one file: $(1)
# level, $(2) level build folder
define handoff_copies
	@echo "handoff: $(1) layout and constraints"
	@cp $(2)/6_final.gds $(@D)/$(1).gds
	@for mode in $(HANDOFF_MODES); do \
	  { echo "# $(1) $$mode mode, joined from constraints/$(1)_$$mode.sdc, $(1)_drive.sdc and $(1)_io.sdc"; \
	    for part in $$mode drive io; do echo; cat constraints/$(1)_$$part.sdc; done; } > $(@D)/$(1)_$$mode.sdc; \
	done
	$(call handoff_record,$(@D)/$(1).gds $(foreach mode,$(HANDOFF_MODES),$(@D)/$(1)_$(mode).sdc))
endef

HANDOFF_SLICE_SDC = constraints/$(SLICE_TOP)_mbist.sdc constraints/$(SLICE_TOP)_io.sdc
HANDOFF_TOP_SDC = constraints/$(TOP_DESIGN)_mbist.sdc constraints/$(TOP_DESIGN)_io.sdc
HANDOFF_SCRIPTS = scripts/handoff_abstract.tcl scripts/handoff_liberty.tcl scripts/handoff_early.py

# Build the slice's views
$(HANDOFF_SLICE)/inputs.stamp: FORCE
	$(call handoff_stamp,$(SLICE_DIR)/6_final.odb $(SLICE_DIR)/6_final.spef $(SLICE_DIR)/6_final.gds $(HANDOFF_SCRIPTS) flow/views.tcl flow/view_merge.py $(foreach part,$(HANDOFF_MODES) drive io,constraints/$(SLICE_TOP)_$(part).sdc))

$(HANDOFF_SLICE)/$(SLICE_TOP).lef $(HANDOFF_SLICE)/$(SLICE_TOP).v $(HANDOFF_SLICE)/$(SLICE_TOP).spef &: $(HANDOFF_SLICE)/inputs.stamp
	$(call handoff_abstract,$(SLICE_TOP),$(SLICE_DIR)/6_final.odb)

# The slice's models are written as the top's flow writes them (flow/views.tcl
# and flow/view_merge.py), with the same slews, limits and derated check
# arcs, so that the chip reads the slice as the top was signed off with it.
# Each corner also has its early and late model, for a reader that loads
# one for hold and one for setup.
HANDOFF_SLICE_LIBS = $(call handoff_models,$(HANDOFF_SLICE)/$(SLICE_TOP))
$(HANDOFF_SLICE_LIBS) &: $(HANDOFF_SLICE)/$(SLICE_TOP).spef
	@mkdir -p $(HANDOFF_SLICE)/models
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff: $(SLICE_TOP) timing model at $$corner"; \
	  case $$corner in ss) kit="$(KIT_LIBS_SS)";; tt) kit="$(KIT_LIBS_TT)";; ff) kit="$(KIT_LIBS_FF)";; esac; \
	  VIEW_CORNER=$$corner VIEW_SOURCE=$(SLICE_DIR)/6_final.odb VIEW_CLOCKS=propagated \
	  VIEW_LIBS="$$kit $(call macro_libs,$(SLICE_MACROS))" VIEW_SDC="$(HANDOFF_SLICE_SDC)" VIEW_LEF=0 $(view_env) \
	  SLICE_BUILD=$(HANDOFF_SLICE)/models PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD_HANDOFF) -log $(HANDOFF_DIR)/logs/$(SLICE_TOP)_$$corner.log flow/views.tcl > /dev/null \
	    || { tail -n 20 $(HANDOFF_DIR)/logs/$(SLICE_TOP)_$$corner.log; exit 1; }; \
	  $(call slice_view_merge,$(HANDOFF_SLICE)/models,$${corner},$$([ $$corner = ff ] && echo min || echo max),$(HANDOFF_SLICE)/$(SLICE_TOP)_$${corner}.lib) || exit 1; \
	  $(call slice_view_pair,$(HANDOFF_SLICE)/models,$${corner},$(HANDOFF_SLICE)/$(SLICE_TOP)_$${corner}); \
	done
	$(call handoff_record,$(HANDOFF_SLICE_LIBS))

$(HANDOFF_SLICE)/$(SLICE_TOP).gds $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SLICE)/$(SLICE_TOP)_$(mode).sdc) &: $(HANDOFF_SLICE)/inputs.stamp
	$(call handoff_copies,$(SLICE_TOP),$(SLICE_DIR))

# Build the top's views, timed with the slice's own models at each corner
# The top's constraints derate the slice memories by name, so their views
# are loaded too.
$(HANDOFF_TOP)/inputs.stamp: FORCE
	$(call handoff_stamp,$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.gds $(HANDOFF_SCRIPTS) $(foreach part,$(HANDOFF_MODES) drive io,constraints/$(TOP_DESIGN)_$(part).sdc))

$(HANDOFF_TOP)/$(TOP_DESIGN).lef $(HANDOFF_TOP)/$(TOP_DESIGN).v $(HANDOFF_TOP)/$(TOP_DESIGN).spef &: $(HANDOFF_TOP)/inputs.stamp
	$(call handoff_abstract,$(TOP_DESIGN),$(TOP_DIR)/6_final.odb)

HANDOFF_TOP_LIBS = $(call handoff_models,$(HANDOFF_TOP)/$(TOP_DESIGN))
$(HANDOFF_TOP_LIBS) &: $(HANDOFF_TOP)/$(TOP_DESIGN).spef $(HANDOFF_SLICE_LIBS)
	$(call handoff_liberty,$(TOP_DESIGN),$(TOP_DIR)/6_final.odb,$(HANDOFF_TOP_SDC),$(call macro_libs,$(TOP_MACROS) $(SLICE_MACROS)),$(HANDOFF_SLICE)/$(SLICE_TOP)_CORNER_late.lib,$(HANDOFF_SLICE)/$(SLICE_TOP)_CORNER_early.lib)

$(HANDOFF_TOP)/$(TOP_DESIGN).gds $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/$(TOP_DESIGN)_$(mode).sdc) &: $(HANDOFF_TOP)/inputs.stamp
	$(call handoff_copies,$(TOP_DESIGN),$(TOP_DIR))

# List every view in the manifest
handoff_views = $(foreach kind,.gds .lef .v .spef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc),$(1)$(kind))
HANDOFF_FILES = $(call handoff_views,$(HANDOFF_SLICE)/$(SLICE_TOP)) $(filter-out $(call handoff_views,$(HANDOFF_SLICE)/$(SLICE_TOP)),$(HANDOFF_SLICE_LIBS)) \
  $(call handoff_views,$(HANDOFF_TOP)/$(TOP_DESIGN)) $(filter-out $(call handoff_views,$(HANDOFF_TOP)/$(TOP_DESIGN)),$(HANDOFF_TOP_LIBS))

$(HANDOFF_DIR)/manifest.csv: $(HANDOFF_FILES) scripts/handoff_manifest.py
	@python3 scripts/handoff_manifest.py --folder $(HANDOFF_DIR) --record $(HANDOFF_DIR)/built.txt \
	  --source $(SLICE_TOP)=$(SLICE_DIR)/6_final.odb --source $(TOP_DESIGN)=$(TOP_DIR)/6_final.odb \
	  --output $@ $(HANDOFF_FILES)

handoff: $(HANDOFF_DIR)/manifest.csv

# Check the top's views as the chip reads them, and the slice's likewise
HANDOFF_CHECK = openroad -no_init -exit -threads 1
handoff_check = CHECK_LEVEL=$(1) CHECK_LEF=$(2) CHECK_LIBS="$(3)" CHECK_NETLIST=$(4) \
  CHECK_TECH_LEF=$(KIT_TECH_LEF) CHECK_KIT_LIBS="$(KIT_LIBS_SS)" \
  $(HANDOFF_CHECK) scripts/check_handoff.tcl

check_handoff: $(HANDOFF_DIR)/manifest.csv
	@status=0; \
	$(call handoff_check,$(TOP_DESIGN),$(HANDOFF_TOP)/$(TOP_DESIGN).lef,$(HANDOFF_TOP_LIBS),$(HANDOFF_TOP)/$(TOP_DESIGN).v) \
	  2>&1 | grep '^handoff'; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	$(call handoff_check,$(SLICE_TOP),$(HANDOFF_SLICE)/$(SLICE_TOP).lef,$(HANDOFF_SLICE_LIBS),$(HANDOFF_SLICE)/$(SLICE_TOP).v) \
	  2>&1 | grep '^handoff'; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	exit $$status

# Feed the check a copy of the top's slow model in which reg_ack is an
# input, and pass only when it fails on that pin.
HANDOFF_FAIL_DIR = $(HANDOFF_DIR)/fails
handoff_fails: $(HANDOFF_DIR)/manifest.csv
	@mkdir -p $(HANDOFF_FAIL_DIR)
	awk '/pin\("reg_ack"\)/ {found = 1} found && /direction/ {sub(/output/, "input"); found = 0} {print}' \
	  $(HANDOFF_TOP)/$(TOP_DESIGN)_ss.lib > $(HANDOFF_FAIL_DIR)/$(TOP_DESIGN)_ss.lib
	@! cmp -s $(HANDOFF_TOP)/$(TOP_DESIGN)_ss.lib $(HANDOFF_FAIL_DIR)/$(TOP_DESIGN)_ss.lib \
	  || { echo "handoff_fails: no output pin reg_ack to flip"; exit 1; }
	@if $(call handoff_check,$(TOP_DESIGN),$(HANDOFF_TOP)/$(TOP_DESIGN).lef,$(HANDOFF_FAIL_DIR)/$(TOP_DESIGN)_ss.lib,$(HANDOFF_TOP)/$(TOP_DESIGN).v) \
	    > $(HANDOFF_FAIL_DIR)/check.log 2>&1; then \
	  echo "handoff_fails: the check passed a flipped pin"; exit 1; \
	elif grep -q '^handoff: FAIL .*reg_ack is input in the Liberty' $(HANDOFF_FAIL_DIR)/check.log; then \
	  grep '^handoff: .*FAIL' $(HANDOFF_FAIL_DIR)/check.log; echo "handoff_fails: failed as expected"; \
	else \
	  tail -n 5 $(HANDOFF_FAIL_DIR)/check.log; echo "handoff_fails: failed for another reason"; exit 1; \
	fi

.PHONY: handoff check_handoff handoff_fails

# Budgets and pin maps
# The generated tables are committed, and read on the final databases and
# chain reports as they stand, without a rule of the flow behind them.
MAPS_DIR = $(BUILD)/maps
BUDGETS_DIR = $(BUILD)/budgets
MAPS_PYTHON = openroad -python -exit -threads 1
MAPS_QUIET = grep -v -e '^OpenROAD ' -e '^Features included' -e 'licensed under' -e '^\[INFO ' -e 'ORD-0039'
MAPS_SLICE_DB ?= $(SLICE_DIR)/6_final.odb
MAPS_TOP_DB ?= $(TOP_DIR)/6_final.odb
MAPS_SLICE_CHAINS ?= $(SLICE_DIR)/reports/scan_chains.txt
MAPS_TOP_CHAINS ?= $(TOP_DIR)/reports/scan_chains.txt
budget_netlist = $(firstword $(wildcard $(1)/6_final.v) $(1)/1_synth.v)
BUDGET_LEVELS = signoff/$(SLICE_TOP).toml=$(call budget_netlist,$(SLICE_DIR)) \
  signoff/$(TOP_DESIGN).toml=$(call budget_netlist,$(TOP_DIR))

check_budgets:
	@python3 scripts/check_budgets.py $(addprefix --level ,$(BUDGET_LEVELS))

# Feed the budget check a copy of the slice configuration whose resolve
# input budget is 5 ps later.
check_budgets_fails:
	@mkdir -p $(BUDGETS_DIR)/fails
	sed 's/^input_ns = \[0.0, 0.420\]/input_ns = [0.0, 0.425]/' signoff/$(SLICE_TOP).toml > $(BUDGETS_DIR)/fails/$(SLICE_TOP).toml
	@! cmp -s signoff/$(SLICE_TOP).toml $(BUDGETS_DIR)/fails/$(SLICE_TOP).toml \
	  || { echo "check_budgets_fails: no resolve budget of 420 ps to change"; exit 1; }
	@if python3 scripts/check_budgets.py --level $(BUDGETS_DIR)/fails/$(SLICE_TOP).toml=$(call budget_netlist,$(SLICE_DIR)) \
	    > $(BUDGETS_DIR)/fails/check.log 2>&1; then \
	  echo "check_budgets_fails: the check passed a changed budget"; exit 1; \
	elif grep -q '^budgets: .*resolve_req_valid input -max 420 ps in the SDC, 425 ps' $(BUDGETS_DIR)/fails/check.log; then \
	  grep -m 3 'FAIL' $(BUDGETS_DIR)/fails/check.log; echo "check_budgets_fails: failed as expected"; \
	else \
	  tail -n 5 $(BUDGETS_DIR)/fails/check.log; echo "check_budgets_fails: failed for another reason"; exit 1; \
	fi

doc/generated/budgets.rst: FORCE
	@python3 scripts/check_budgets.py $(addprefix --level ,$(BUDGET_LEVELS)) --table $@

doc/generated/scan_map.rst: FORCE
	@mkdir -p $(MAPS_DIR)
	@$(MAPS_PYTHON) scripts/scan_map.py --slice-db $(MAPS_SLICE_DB) --slice-chains $(MAPS_SLICE_CHAINS) \
	  --slice-sdc constraints/$(SLICE_TOP)_shift.sdc --top-db $(MAPS_TOP_DB) --top-chains $(MAPS_TOP_CHAINS) \
	  --top-sdc constraints/$(TOP_DESIGN)_shift.sdc --output $@ 2>&1 | $(MAPS_QUIET) | tee $(MAPS_DIR)/scan_map.log; \
	exit $${PIPESTATUS[0]}

doc/generated/mbist_map.rst: FORCE
	@mkdir -p $(MAPS_DIR)
	@$(MAPS_PYTHON) scripts/mbist_map.py --slice-db $(MAPS_SLICE_DB) --top-db $(MAPS_TOP_DB) --output $@ \
	  2>&1 | $(MAPS_QUIET) | tee $(MAPS_DIR)/mbist_map.log; \
	exit $${PIPESTATUS[0]}

maps: doc/generated/budgets.rst doc/generated/scan_map.rst doc/generated/mbist_map.rst

# Feed the scan map a slice chain file without the last flop of chain 3.
scan_map_fails:
	@mkdir -p $(MAPS_DIR)/fails
	awk '!/^3 459 /' $(MAPS_SLICE_CHAINS) > $(MAPS_DIR)/fails/scan_chains.txt
	@! cmp -s $(MAPS_SLICE_CHAINS) $(MAPS_DIR)/fails/scan_chains.txt || { echo "scan_map_fails: chain 3 has no flop 459"; exit 1; }
	@if $(MAPS_PYTHON) scripts/scan_map.py --slice-db $(MAPS_SLICE_DB) --slice-chains $(MAPS_DIR)/fails/scan_chains.txt \
	    --slice-sdc constraints/$(SLICE_TOP)_shift.sdc --top-db $(MAPS_TOP_DB) --top-chains $(MAPS_TOP_CHAINS) \
	    --top-sdc constraints/$(TOP_DESIGN)_shift.sdc --output $(MAPS_DIR)/fails/scan_map.rst > $(MAPS_DIR)/fails/scan_map.log 2>&1; then \
	  echo "scan_map_fails: the map passed a short chain file"; exit 1; \
	elif grep -q '^scan map: encap_slice chain 3: 460 flops traced, 459 in .* FAIL' $(MAPS_DIR)/fails/scan_map.log; then \
	  grep '^scan map: .*FAIL' $(MAPS_DIR)/fails/scan_map.log; echo "scan_map_fails: failed as expected"; \
	else \
	  tail -n 5 $(MAPS_DIR)/fails/scan_map.log; echo "scan_map_fails: failed for another reason"; exit 1; \
	fi

# Feed the MBIST map a copy of the RTL in which the descriptor macros take
# the slots of banks 0 and 1.
mbist_map_fails:
	@rm -rf $(MAPS_DIR)/fails/rtl && mkdir -p $(MAPS_DIR)/fails && cp -r rtl $(MAPS_DIR)/fails/rtl
	sed -i 's/bist_sel\[DESC_MACRO + index\]/bist_sel[index]/' $(MAPS_DIR)/fails/rtl/$(SLICE_TOP).sv
	@! cmp -s rtl/$(SLICE_TOP).sv $(MAPS_DIR)/fails/rtl/$(SLICE_TOP).sv || { echo "mbist_map_fails: nothing changed"; exit 1; }
	@if $(MAPS_PYTHON) scripts/mbist_map.py --rtl $(MAPS_DIR)/fails/rtl --slice-db $(MAPS_SLICE_DB) --top-db $(MAPS_TOP_DB) \
	    --output $(MAPS_DIR)/fails/mbist_map.rst > $(MAPS_DIR)/fails/mbist_map.log 2>&1; then \
	  echo "mbist_map_fails: the map passed two macros on one fail bit"; exit 1; \
	elif grep -q '^mbist map: FAIL 48 macros with fail bits .*not one each' $(MAPS_DIR)/fails/mbist_map.log; then \
	  grep '^mbist map: FAIL' $(MAPS_DIR)/fails/mbist_map.log; echo "mbist_map_fails: failed as expected"; \
	else \
	  tail -n 5 $(MAPS_DIR)/fails/mbist_map.log; echo "mbist_map_fails: failed for another reason"; exit 1; \
	fi

maps_fails: check_budgets_fails scan_map_fails mbist_map_fails

.PHONY: check_budgets check_budgets_fails maps scan_map_fails mbist_map_fails maps_fails
