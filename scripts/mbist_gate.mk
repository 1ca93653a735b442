# Gate-level memory test

MBIST_GATE_DIR = $(BUILD)/checks/mbist_gate
MBIST_GATE_TOP = $(BUILD)/encap_table/6_final.v
MBIST_GATE_SLICE = $(BUILD)/encap_slice/6_final.v

# Each fault run makes bit 0 of one SRAM model read as 1 and expects that
# macro alone to fail: slab bank 5 of slice 2, then master copy 2 at the top.
MBIST_GATE_FAULTS = --fault 'u_slice2.*g_bank[5].u_sram.u_ram=25' \
  --fault 'u_vm_sweep.g_master[2].u_master.u_ram=45'

# one run with every macro good, then the fault runs, two at a time
check_mbist_gate: $(MBIST_GATE_TOP) $(MBIST_GATE_SLICE)
	@python3 scripts/check_mbist_gate.py --top $(MBIST_GATE_TOP) --slice $(MBIST_GATE_SLICE) \
	  --work $(MBIST_GATE_DIR) $(MBIST_GATE_FAULTS) --jobs 2

.PHONY: check_mbist_gate
