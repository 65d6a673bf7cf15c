{
  "top": "dcache_bank",
  "files": [
    "build/dcache_bank_eco/src/rtl/dcache_pkg.sv",
    "build/dcache_bank_eco/src/rtl/lib/clock_gate.sv",
    "build/dcache_bank_eco/src/rtl/lib/data_sram.sv",
    "build/dcache_bank_eco/src/rtl/lib/reset_stage.sv",
    "build/dcache_bank_eco/src/rtl/lib/reset_sync.sv",
    "build/dcache_bank_eco/src/rtl/lib/sync_2ff.sv",
    "build/dcache_bank_eco/src/rtl/lib/tag_sram.sv",
    "build/dcache_bank_eco/src/rtl/bank/bank_bist_collar.sv",
    "build/dcache_bank_eco/src/rtl/bank/bank_clear_walker.sv",
    "build/dcache_bank_eco/src/rtl/bank/bank_data_path.sv",
    "build/dcache_bank_eco/src/rtl/bank/bank_decision.sv",
    "build/dcache_bank_eco/src/rtl/bank/bank_drain_walker.sv",
    "build/dcache_bank_eco/src/rtl/bank/bank_fill_buffer.sv",
    "build/dcache_bank_eco/src/rtl/bank/bank_link_table.sv",
    "build/dcache_bank_eco/src/rtl/bank/bank_lru.sv",
    "build/dcache_bank_eco/src/rtl/bank/bank_miss_record.sv",
    "build/dcache_bank_eco/src/rtl/bank/bank_replay.sv",
    "build/dcache_bank_eco/src/rtl/bank/bank_request_queue.sv",
    "build/dcache_bank_eco/src/rtl/bank/bank_response_fifo.sv",
    "build/dcache_bank_eco/src/rtl/bank/bank_tag_pipeline.sv",
    "build/dcache_bank_eco/src/rtl/bank/dcache_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.573,
      "target_ns": 8.573
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dcache_tb",
    "files": [
      "build/dcache_bank_eco/src/rtl/top/ahb_regs.sv",
      "build/dcache_bank_eco/src/rtl/top/allocator.sv",
      "build/dcache_bank_eco/src/rtl/top/bank_arbiter.sv",
      "build/dcache_bank_eco/src/rtl/top/bank_credit.sv",
      "build/dcache_bank_eco/src/rtl/top/bist_ctrl.sv",
      "build/dcache_bank_eco/src/rtl/top/core_reg_bridge.sv",
      "build/dcache_bank_eco/src/rtl/top/crossbar_arbiter.sv",
      "build/dcache_bank_eco/src/rtl/top/crossbar_mux.sv",
      "build/dcache_bank_eco/src/rtl/top/crossbar_pointer.sv",
      "build/dcache_bank_eco/src/rtl/top/event_counter.sv",
      "build/dcache_bank_eco/src/rtl/top/event_counters.sv",
      "build/dcache_bank_eco/src/rtl/top/fill_router.sv",
      "build/dcache_bank_eco/src/rtl/top/jtag_tap.sv",
      "build/dcache_bank_eco/src/rtl/top/miss_fifo.sv",
      "build/dcache_bank_eco/src/rtl/top/miss_queue.sv",
      "build/dcache_bank_eco/src/rtl/top/port_crossbar.sv",
      "build/dcache_bank_eco/src/rtl/top/port_in_buffer.sv",
      "build/dcache_bank_eco/src/rtl/top/port_out_buffer.sv",
      "build/dcache_bank_eco/src/rtl/top/request_register.sv",
      "build/dcache_bank_eco/src/rtl/top/response_landing.sv",
      "build/dcache_bank_eco/src/rtl/top/response_router.sv",
      "build/dcache_bank_eco/src/rtl/top/writeback_buffer.sv",
      "build/dcache_bank_eco/src/rtl/top/writeback_queue.sv",
      "build/dcache_bank_eco/src/rtl/dcache.sv",
      "build/dcache_bank_eco/src/tb/dcache_tb_pkg.sv",
      "build/dcache_bank_eco/src/tb/cache_model.sv",
      "build/dcache_bank_eco/src/tb/memory_model.sv",
      "build/dcache_bank_eco/src/tb/ahb_master.sv",
      "build/dcache_bank_eco/src/tb/jtag_driver.sv",
      "build/dcache_bank_eco/src/tb/dcache_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=full_load",
      "+test=quarter_load",
      "+test=idle",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=directed",
      "+test=resets",
      "+test=ahb",
      "+test=mbist",
      "+test=replacement"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/dcache_bank_eco/src/tb/cache_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/eco.mk",
    "sdc": [
      "constraints/dcache_bank/dcache_bank.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accesses_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
