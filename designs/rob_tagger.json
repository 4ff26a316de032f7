{
  "top": "rob_tagger",
  "files": [
    "rtl/rob_pkg.sv",
    "rtl/common/rob_clock_gate.sv",
    "rtl/common/rob_sync.sv",
    "rtl/common/rob_ring_node.sv",
    "rtl/common/rob_sram_2p.sv",
    "rtl/common/rob_word_buffer.sv",
    "rtl/tagger/rob_tagger_lane.sv",
    "rtl/tagger/rob_tagger_registers.sv",
    "rtl/tagger/rob_tagger.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.851, "target_ns": 0.851},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "rob_tb",
    "files": [
      "rtl/bank/rob_bank_arbiter.sv",
      "rtl/bank/rob_bank_input_buffer.sv",
      "rtl/bank/rob_bank_oldest.sv",
      "rtl/bank/rob_bank_registers.sv",
      "rtl/bank/rob_bank.sv",
      "rtl/top/rob_top_arbiter.sv",
      "rtl/top/rob_top_bus_stage.sv",
      "rtl/top/rob_top_credit_return.sv",
      "rtl/top/rob_top_egress.sv",
      "rtl/top/rob_top_queue.sv",
      "rtl/top/rob_top_ingress.sv",
      "rtl/top/rob_top_counter.sv",
      "rtl/top/rob_top_registers.sv",
      "rtl/top/rob_top_reset.sv",
      "rtl/top/rob_top_ring_output.sv",
      "rtl/top/rob_top.sv",
      "tb/rob_reference_pkg.sv",
      "tb/rob_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_tagger",
    "plusargs": ["+test=workload", "+test=reorder", "+test=backpressure", "+test=bank_hazards", "+test=full_table", "+test=tagger +requests_bit19", "+test=core_reset", "+test=ring_reset", "+test=ring", "+test=statuses", "+test=random +seed=1", "+test=window_reach"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rob_reference_pkg.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": ["constraints/rob_tagger.func.sdc"]
  },
  "goal": {"figure": "bench_descriptors_per_kcycle", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
