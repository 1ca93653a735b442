# Encapsulation template table

SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR := /tmp

BUILD ?= build
THREADS ?= 4
# threads of the sign-off runs and checks that run beside a flow stage
SIGNOFF_THREADS ?= 4
# flags of the slice's whole sign-off run in make signoff: --record writes
# the slice's figures to runs/signoff.csv, which is then committed
SIGNOFF_SLICE_FLAGS ?= --record
# and of the top's whole sign-off run, which records the top's figures
SIGNOFF_TOP_FLAGS ?= --record
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

-include model/model.mk
-include tb/tb.mk
-include flow/flow.mk
-include scripts/checks.mk
-include scripts/mbist_gate.mk
-include scripts/handoff.mk
-include scripts/clock_line.mk
-include scripts/clock_stages.mk

help:
	@echo "make test      CI: function checks, unit test, slice through placement, early sign-off"
	@echo "make model     protocol model checks (outside CI)"
	@echo "make place     both levels through placement"
	@echo "make signoff   every level to GDS, the sign-off command and the own checks"
.PHONY: help

# CI: function checks at both levels, the unit tests, the slice flow through
# placement with its floorplan check, and the early sign-off of both levels
SIGNOFF_OUT = $(BUILD)/signoff

test:
	@echo "test: function checks of the top"
	signoff run signoff/encap_table.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ci_table_function
	@echo "test: function checks of the slice"
	signoff run signoff/encap_slice.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ci_slice_function
	@echo "test: count saturation unit test"
	$(MAKE) --no-print-directory unit
	@echo "test: register port with netlist delays, and its earlier design"
	$(MAKE) --no-print-directory reg_port_delays
	@echo "test: slice through placement"
	$(MAKE) --no-print-directory slice_place slice_check THREADS=$(THREADS)
	@echo "test: the floorplan check fails on a bad chain file"
	$(MAKE) --no-print-directory slice_check_fails
	@echo "test: early sign-off of the slice"
	signoff run signoff/encap_slice.toml --early $(BUILD)/encap_slice/5_place.odb -j $(THREADS) --out $(SIGNOFF_OUT)/ci_slice_early
	@echo "test: early sign-off of the top"
	$(MAKE) --no-print-directory top_synth THREADS=$(THREADS)
	signoff run signoff/encap_table.toml --early $(BUILD)/encap_table/1_synth.v -j $(THREADS) --out $(SIGNOFF_OUT)/ci_table_early
	@echo "test: every synchronizer first stage of the top is in a sync_2ff, and the top of 49183fb fails"
	$(MAKE) --no-print-directory sync_wrappers sync_wrappers_fails THREADS=$(THREADS)

# Feed the floorplan check a chain file whose first two flops are swapped,
# and pass only when it fails.
slice_check_fails: $(BUILD)/encap_slice/5_place.odb
	@mkdir -p $(BUILD)/check_fails
	python3 scripts/swap_chain.py $(BUILD)/encap_slice/reports/scan_chains.txt $(BUILD)/check_fails/scan_chains.txt
	@if openroad -python -exit scripts/check_floorplan.py --settings flow/slice.mk \
	    --start $(BUILD)/encap_slice/4_scan.odb --placed $< \
	    --chains $(BUILD)/check_fails/scan_chains.txt > $(BUILD)/check_fails/check.log 2>&1; then \
	  echo "slice_check_fails: the check passed a bad chain file"; exit 1; \
	else \
	  grep "FAIL" $(BUILD)/check_fails/check.log; echo "slice_check_fails: failed as expected"; \
	fi

.PHONY: test slice_check_fails

# Every level from a clean checkout to GDS, the sign-off command on each
# level, then the project's own checks. Every step runs, and the target fails
# if any of them failed.
signoff:
	@mkdir -p $(SIGNOFF_OUT); status=0; \
	$(MAKE) --no-print-directory slice_final THREADS=$(THREADS) || status=1; \
	echo "signoff: the slice's sign-off runs beside the top's build, log in $(SIGNOFF_OUT)/encap_slice.log"; \
	signoff run signoff/encap_slice.toml $(SIGNOFF_SLICE_FLAGS) -j $(SIGNOFF_THREADS) > $(SIGNOFF_OUT)/encap_slice.log 2>&1 & slice=$$!; \
	$(MAKE) --no-print-directory top_final THREADS=$(THREADS) || status=1; \
	wait $$slice || status=1; \
	cat $(SIGNOFF_OUT)/encap_slice.log; \
	echo "signoff: the own checks run beside the top's sign-off, log in $(SIGNOFF_OUT)/checks.log"; \
	{ st=0; \
	  $(MAKE) --no-print-directory checks checks_fail THREADS=$(SIGNOFF_THREADS) || st=1; \
	  $(MAKE) --no-print-directory --keep-going flat_timing flat_timing_fails THREADS=$(SIGNOFF_THREADS) || st=1; \
	  $(MAKE) --no-print-directory --keep-going boundary_timing boundary_fails THREADS=$(SIGNOFF_THREADS) || st=1; \
	  exit $$st; } > $(SIGNOFF_OUT)/checks.log 2>&1 & checks=$$!; \
	signoff run signoff/encap_table.toml $(SIGNOFF_TOP_FLAGS) -j $(THREADS) || status=1; \
	wait $$checks || status=1; \
	cat $(SIGNOFF_OUT)/checks.log; \
	echo "signoff: finished, status $$status"; \
	exit $$status

.PHONY: signoff
