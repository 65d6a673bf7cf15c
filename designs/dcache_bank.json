{
  "top": "dcache_bank",
  "files": [
    "rtl/dcache_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/data_sram.sv",
    "rtl/lib/reset_stage.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/lib/tag_sram.sv",
    "rtl/bank/bank_bist_collar.sv",
    "rtl/bank/bank_clear_walker.sv",
    "rtl/bank/bank_data_path.sv",
    "rtl/bank/bank_decision.sv",
    "rtl/bank/bank_drain_walker.sv",
    "rtl/bank/bank_fill_buffer.sv",
    "rtl/bank/bank_link_table.sv",
    "rtl/bank/bank_lru.sv",
    "rtl/bank/bank_miss_record.sv",
    "rtl/bank/bank_replay.sv",
    "rtl/bank/bank_request_queue.sv",
    "rtl/bank/bank_response_fifo.sv",
    "rtl/bank/bank_tag_pipeline.sv",
    "rtl/bank/dcache_bank.sv"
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
      "rtl/lib/revision_ties.sv",
      "rtl/top/ahb_regs.sv",
      "rtl/top/allocator.sv",
      "rtl/top/bank_arbiter.sv",
      "rtl/top/bank_credit.sv",
      "rtl/top/bist_ctrl.sv",
      "rtl/top/core_reg_bridge.sv",
      "rtl/top/crossbar_arbiter.sv",
      "rtl/top/crossbar_mux.sv",
      "rtl/top/crossbar_pointer.sv",
      "rtl/top/event_counter.sv",
      "rtl/top/event_counters.sv",
      "rtl/top/fill_router.sv",
      "rtl/top/jtag_tap.sv",
      "rtl/top/miss_fifo.sv",
      "rtl/top/miss_queue.sv",
      "rtl/top/port_crossbar.sv",
      "rtl/top/port_in_buffer.sv",
      "rtl/top/port_out_buffer.sv",
      "rtl/top/request_register.sv",
      "rtl/top/response_landing.sv",
      "rtl/top/response_router.sv",
      "rtl/top/writeback_buffer.sv",
      "rtl/top/writeback_queue.sv",
      "rtl/dcache.sv",
      "tb/dcache_tb_pkg.sv",
      "tb/cache_model.sv",
      "tb/memory_model.sv",
      "tb/ahb_master.sv",
      "tb/jtag_driver.sv",
      "tb/dcache_tb.sv"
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
      "+test=replacement",
      "+test=starvation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/cache_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bank.mk",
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
