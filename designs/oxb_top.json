{
  "top": "oxb_top",
  "files": [
    "rtl/oxb_pkg.sv",
    "rtl/oxb_wave_pkg.sv",
    "rtl/oxb_clock_gate.sv",
    "rtl/oxb_sync.sv",
    "rtl/oxb_reset_sync.sv",
    "rtl/oxb_mac_channel.sv",
    "rtl/oxb_tile.sv",
    "rtl/oxb_reset.sv",
    "rtl/oxb_ring.sv",
    "rtl/oxb_config.sv",
    "rtl/oxb_desc_queue.sv",
    "rtl/oxb_addr_gen_column.sv",
    "rtl/oxb_addr_gen_offer.sv",
    "rtl/oxb_addr_gen.sv",
    "rtl/oxb_request_table.sv",
    "rtl/oxb_route_match.sv",
    "rtl/oxb_route.sv",
    "rtl/oxb_wave_intake.sv",
    "rtl/oxb_wave_repeater.sv",
    "rtl/oxb_wave.sv",
    "rtl/oxb_weight_fifo.sv",
    "rtl/oxb_weight_pipe.sv",
    "rtl/oxb_read_data.sv",
    "rtl/oxb_ingress_switch.sv",
    "rtl/oxb_middle_switch.sv",
    "rtl/oxb_group_repeater.sv",
    "rtl/oxb_feed.sv",
    "rtl/oxb_collector.sv",
    "rtl/oxb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.667, "target_ns": 0.667},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "oxb_top_tb",
    "files": ["tb/oxb_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=core_reset_ring+commit_lost+held_read_core_reset+core_release_edges+ring_reset_lost+random",
      "+test=backpressure",
      "+test=depth+grant",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=commit",
      "+test=latency+skew_half",
      "+test=reset_writes+ring_race",
      "+test=read_registers+read_unmapped+read_pass+reply_pass",
      "+test=read_commit+read_stream+read_backpressure",
      "+test=read_ring_reset+read_core_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/oxb_model.py",
  "macros": ["oxb_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/oxb_top/settings.tcl", "sdc": ["constraints/oxb_top.func.sdc"]},
  "goal": {"figure": "bench_sustained_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
