# Testbench and unit tests

TB_BUILD := $(or $(BUILD),build)/tb
TB_THREADS := $(or $(THREADS),4)
TB_PERIOD_NS := 0.833
TB_RUNS := tests/cases/bench_runs.txt
TB_RTL := rtl/encap_pkg.sv $(filter-out rtl/encap_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard sim/*.sv))
TB_SOURCES := model/encap_model.sv tb/encap_pins.sv tb/encap_bench.sv tb/encap_tb.sv
TB_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(TB_THREADS)
TB_SIM := $(TB_BUILD)/bench/Vencap_tb

UNIT_SOURCES := rtl/encap_pkg.sv rtl/vm_retire.sv rtl/sram_256x32.sv sim/fakeram7_256x32.sv tests/unit/vm_retire_tb.sv
UNIT_SIM := $(TB_BUILD)/unit/Vvm_retire_tb

$(TB_SIM): $(TB_RTL) $(TB_SOURCES)
	@mkdir -p $(TB_BUILD)
	TMPDIR=/tmp $(TB_VERILATOR) --top-module encap_tb -Mdir $(TB_BUILD)/bench $(TB_RTL) $(TB_SOURCES) > $(TB_BUILD)/build.log 2>&1 \
	  || { tail -n 40 $(TB_BUILD)/build.log; exit 1; }

# Run every entry of the runs list, one summary line each. Verilator's own
# closing lines follow the verdict, so they are skipped.
bench: $(TB_SIM)
	@status=0; \
	while read -r plusargs; do \
	  [ -n "$$plusargs" ] || continue; \
	  name=$$(echo "$$plusargs" | sed -e 's/^+//' -e 's/ +/,/g' -e 's/[^A-Za-z0-9_=,.-]/_/g'); \
	  log=$(TB_BUILD)/$$name.log; \
	  start=$$(date +%s.%N); \
	  timeout 300 $(TB_SIM) $$plusargs +period_ns=$(TB_PERIOD_NS) > $$log 2>&1 < /dev/null; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" $$log; then \
	    result=PASS; \
	  else \
	    result=FAIL; status=1; \
	  fi; \
	  printf "%-4s %6.1f s  %s  %s\n" $$result $$seconds "$$plusargs" "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done < $(TB_RUNS); \
	exit $$status

$(UNIT_SIM): $(UNIT_SOURCES)
	@mkdir -p $(TB_BUILD)
	TMPDIR=/tmp $(TB_VERILATOR) --top-module vm_retire_tb -Mdir $(TB_BUILD)/unit $(UNIT_SOURCES) > $(TB_BUILD)/unit_build.log 2>&1 \
	  || { tail -n 40 $(TB_BUILD)/unit_build.log; exit 1; }

# Count saturation of the retire unit at a reduced width.
unit: $(UNIT_SIM)
	@$(UNIT_SIM) > $(TB_BUILD)/unit.log 2>&1 < /dev/null; \
	grep -v '^- ' $(TB_BUILD)/unit.log; \
	[ "$$(grep -v '^- ' $(TB_BUILD)/unit.log | tail -n 1)" = "UNIT PASS" ]

# Register port netlist with crossing, reset and reg_ack pin delays. The
# three earlier ports kept in tests/reg_port must each fail it.
reg_port_delays:
	@tests/reg_port/run_delays.sh $(TB_BUILD)/reg_port_delays

.PHONY: bench unit reg_port_delays
