{
  "top": "frg_top",
  "files": [
    "rtl/frg_reset_sync.v",
    "rtl/frg_sync.v",
    "rtl/frg_top_apb_bridge.v",
    "rtl/frg_top_register_file.v",
    "rtl/frg_apb_regs.v",
    "rtl/frg_band_slice_edge.v",
    "rtl/frg_clock_gate.v",
    "rtl/frg_band_rx_link.v",
    "rtl/frg_link_rx.v",
    "rtl/frg_band_tx_queue.v",
    "rtl/frg_band_tx_stage.v",
    "rtl/frg_top_tx_allocator.v",
    "rtl/frg_link_tx.v",
    "rtl/frg_decode256.v",
    "rtl/frg_find_first16.v",
    "rtl/frg_find_first256.v",
    "rtl/frg_lane.v",
    "rtl/frg_pair_chooser.v",
    "rtl/frg_response_queue.v",
    "rtl/frg_select256.v",
    "rtl/frg_sram_128x64.v",
    "rtl/frg_completion.v",
    "rtl/frg_lowest_onehot.v",
    "rtl/frg_domain_tracker.v",
    "rtl/frg_ingress.v",
    "rtl/frg_packetizer.v",
    "rtl/frg_slice.v",
    "rtl/frg_top_reset_control.v",
    "rtl/frg_band_xq_stage.v",
    "rtl/frg_xq_pipe.v",
    "rtl/frg_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "frg_tb",
    "files": [
      "tb/frg_ref_pkg.sv",
      "tb/frg_tb_pkg.sv",
      "tb/frg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 6,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=loads +seed=3",
      "+test=backpressure +seed=4",
      "+test=stray +seed=1",
      "+test=links +seed=6",
      "+test=passthrough +seed=7",
      "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=ordering +seed=7",
      "+test=random +seed=3",
      "+test=random +seed=10 +next_seed=11",
      "+test=reorder +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/frg_ref_pkg.sv",
  "macros": [
    "frg_slice",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/frg_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_completion_latency_max",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
