{
  "top": "svx_walker",
  "files": [
    "rtl/svx_clock_gate.sv",
    "rtl/svx_sram_32x46.sv",
    "rtl/svx_sram_64x256.sv",
    "rtl/svx_divide480.sv",
    "rtl/svx_walker_front.sv",
    "rtl/svx_walker_lookup.sv",
    "rtl/svx_walker_miss.sv",
    "rtl/svx_walker_wait.sv",
    "rtl/svx_walker_offset.sv",
    "rtl/svx_walker_issue.sv",
    "rtl/svx_walker_regs.sv",
    "rtl/svx_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "svx_slice_tb",
    "files": [
      "rtl/svx_sync2.sv",
      "rtl/svx_reset_sync.sv",
      "rtl/svx_bank_queue.sv",
      "rtl/svx_bank.sv",
      "rtl/svx_skid.sv",
      "rtl/svx_slice_holdoff.sv",
      "rtl/svx_slice_write.sv",
      "rtl/svx_merge_stage.sv",
      "rtl/svx_ring_node.sv",
      "rtl/svx_ring_access.sv",
      "rtl/svx_slice.sv",
      "tb/svx_memory_image.sv",
      "tb/svx_ref_model.sv",
      "tb/svx_axi_memory.sv",
      "tb/svx_noc_master.sv",
      "tb/svx_ring_driver.sv",
      "tb/svx_slice_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_walker",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=reorder",
      "+test=miss_storm",
      "+test=errors",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_reset",
      "+test=invalidate",
      "+test=first_cycle",
      "+test=random"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/svx_ref_model.sv",
  "macros": [
    {
      "name": "fakeram7_64x256",
      "model": "sim/fakeram7_64x256.v"
    },
    {
      "name": "fakeram_32x46",
      "model": "sim/fakeram_32x46.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/svx_walker/setup.tcl",
    "sdc": [
      "constraints/svx_walker_func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
