{
  "top": "encap_slice",
  "files": [
    "rtl/encap_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/slice_bcast.sv",
    "rtl/slice_resolve.sv",
    "rtl/slice_fetch.sv",
    "rtl/encap_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "encap_tb",
    "files": [
      "rtl/sram_256x32.sv",
      "rtl/sram_32x46.sv",
      "rtl/reg_port.sv",
      "rtl/reg_block.sv",
      "rtl/bcast_pipe.sv",
      "rtl/mbist_seq.sv",
      "rtl/vm_alloc.sv",
      "rtl/vm_sweep.sv",
      "rtl/vm_retire.sv",
      "rtl/vm_ctrl.sv",
      "rtl/encap_table.sv",
      "model/encap_model.sv",
      "tb/encap_pins.sv",
      "tb/encap_bench.sv",
      "tb/encap_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=mbist_fault +sram_fault=u_slice2.*g_bank[5].u_sram.u_ram +fault_macro=25",
      "+test=mbist_fault +sram_fault=u_ram +fault_mask=ffffffffffff",
      "+test=r1_epochs",
      "+test=r2_r3",
      "+test=r5_reset",
      "+test=drop_enable",
      "+test=r7_mbist",
      "+test=r11_offsets",
      "+test=reg_reset",
      "+test=alloc_full"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "model/encap_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/encap_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
