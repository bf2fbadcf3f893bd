{
  "top": "sorella_llr",
  "files": [
    "rtl/llr_ahb_port.v",
    "rtl/llr_barrier.v",
    "rtl/llr_clock_gate.v",
    "rtl/llr_clock_mux.v",
    "rtl/llr_crc32.v",
    "rtl/llr_link.v",
    "rtl/llr_link_regs.v",
    "rtl/llr_reg_crossing.v",
    "rtl/llr_regfile.v",
    "rtl/llr_replay_ram.v",
    "rtl/llr_reset_sync.v",
    "rtl/llr_retry_ctrl.v",
    "rtl/llr_rx_checker.v",
    "rtl/llr_rx_store.v",
    "rtl/llr_sync_2ff.v",
    "rtl/llr_trace_pipe.v",
    "rtl/llr_tx_framer.v",
    "rtl/llr_tx_merge.v",
    "rtl/sorella_llr.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_link",
      "period_ns": 0.7142,
      "target_ns": 0.7142
    },
    {
      "port": "clk_ahb",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_test",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_link_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ahb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sorella_llr_tb",
    "files": [
      "tb/llr_ref_pkg.sv",
      "tb/sorella_llr_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=nak_positions",
      "+test=crossconnect",
      "+test=backpressure",
      "+test=barrier",
      "+test=registers",
      "+test=reset_link",
      "+test=reset_ahb",
      "+test=trace",
      "+test=quiet_edge",
      "+test=replay_timeout"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/llr_ref_model.svh",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frames_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}