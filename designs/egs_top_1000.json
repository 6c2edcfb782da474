{
  "top": "egs_top",
  "files": [
    "rtl/egs_pkg.sv",
    "rtl/egs_sync.sv",
    "rtl/egs_reset_sync.sv",
    "rtl/egs_clock_gate.sv",
    "rtl/egs_sram_256x64.sv",
    "rtl/egs_sram_256x32.sv",
    "rtl/egs_mbist.sv",
    "rtl/egs_ingress.sv",
    "rtl/egs_hash.sv",
    "rtl/egs_counter.sv",
    "rtl/egs_aging.sv",
    "rtl/egs_classify.sv",
    "rtl/egs_alloc_queue.sv",
    "rtl/egs_append_queue.sv",
    "rtl/egs_port_regs.sv",
    "rtl/egs_cal_bucket.sv",
    "rtl/egs_cal_level.sv",
    "rtl/egs_cal_request.sv",
    "rtl/egs_cal_credit.sv",
    "rtl/egs_calendar.sv",
    "rtl/egs_port.sv",
    "rtl/egs_pool_round_robin.sv",
    "rtl/egs_pool_write_queue.sv",
    "rtl/egs_pool_read_queue.sv",
    "rtl/egs_pool_free_list.sv",
    "rtl/egs_pool_free_queue.sv",
    "rtl/egs_pool_allocator.sv",
    "rtl/egs_pool_desc_arbiter.sv",
    "rtl/egs_pool_next_arbiter.sv",
    "rtl/egs_west_slice.sv",
    "rtl/egs_east_queue.sv",
    "rtl/egs_pool.sv",
    "rtl/egs_ctl_reset.sv",
    "rtl/egs_tap.sv",
    "rtl/egs_ahb_slave.sv",
    "rtl/egs_bridge.sv",
    "rtl/egs_top_regs.sv",
    "rtl/egs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",  "period_ns": 1.0,  "target_ns": 1.0},
    {"port": "hclk", "period_ns": 2.0,  "target_ns": 2.0},
    {"port": "tck",  "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false},
    {"port": "trst_n",  "active": "low", "sync": false}
  ],
  "bench": {
    "top": "egs_tb",
    "files": ["tb/egs_model.sv", "tb/egs_stimulus_pkg.sv", "tb/egs_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=bist",
      "+test=stalls",
      "+test=backlog",
      "+test=counter_bank",
      "+test=order",
      "+test=registers",
      "+test=calendar",
      "+test=contention +seed=2",
      "+test=bist_length"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/egs_model.sv",
  "macros": [
    {"name": "fakeram_256x64",  "model": ["tb/macros/fakeram_256x64.sv"]},
    {"name": "fakeram7_256x32", "model": ["tb/macros/fakeram7_256x32.sv"]},
    {"name": "egs_port"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/egs_top/config.mk", "sdc": ["constraints/egs_top_1000_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
