{
  "top": "spindletree_mmu",
  "files": [
    "rtl/mmu_pkg.sv",
    "rtl/mmu_clock_gate.sv",
    "rtl/mmu_reset_sync.sv",
    "rtl/mmu_sram_256x128.sv",
    "rtl/mmu_sram_128x64.sv",
    "rtl/mmu_regfile_32x46.sv",
    "rtl/mmu_regfile_64x64.sv",
    "rtl/mmu_fifo.sv",
    "rtl/mmu_lru_tree.sv",
    "rtl/mmu_micro_tlb.sv",
    "rtl/mmu_port.sv",
    "rtl/mmu_registers.sv",
    "rtl/mmu_miss_arbiter.sv",
    "rtl/mmu_l2_tlb.sv",
    "rtl/mmu_miss_queue.sv",
    "rtl/mmu_walker.sv",
    "rtl/mmu_walk_cache.sv",
    "rtl/mmu_memory_port.sv",
    "rtl/mmu_fault_buffer.sv",
    "rtl/mmu_invalidate.sv",
    "rtl/mmu_response_buffer.sv",
    "rtl/mmu_miss_path.sv",
    "rtl/spindletree_mmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spindletree_mmu_tb",
    "files": [
      "tb/mmu_reference.sv",
      "tb/mmu_l2_memory.sv",
      "tb/spindletree_mmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=latency",
      "+test=faults",
      "+test=merge",
      "+test=invalidate",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=backpressure",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/mmu_reference.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "translations_per_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Memory Management Unit Design Supporting the Linux Operating System (thesis), section 2.5"
    ]
  }
}