{
  "top": "sorella_llr",
  "files": [
    "build/eco/src/rtl/llr_ahb_port.v",
    "build/eco/src/rtl/llr_barrier.v",
    "build/eco/src/rtl/llr_clock_gate.v",
    "build/eco/src/rtl/llr_clock_mux.v",
    "build/eco/src/rtl/llr_crc32.v",
    "build/eco/src/rtl/llr_link.v",
    "build/eco/src/rtl/llr_link_regs.v",
    "build/eco/src/rtl/llr_reg_crossing.v",
    "build/eco/src/rtl/llr_regfile.v",
    "build/eco/src/rtl/llr_replay_ram.v",
    "build/eco/src/rtl/llr_reset_sync.v",
    "build/eco/src/rtl/llr_retry_ctrl.v",
    "build/eco/src/rtl/llr_rx_checker.v",
    "build/eco/src/rtl/llr_rx_store.v",
    "build/eco/src/rtl/llr_sync_2ff.v",
    "build/eco/src/rtl/llr_trace_pipe.v",
    "build/eco/src/rtl/llr_tx_framer.v",
    "build/eco/src/rtl/llr_tx_merge.v",
    "build/eco/src/rtl/sorella_llr.v"
  ],
  "inc": [
    "build/eco/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk_link",
      "period_ns": 0.7407,
      "target_ns": 0.7407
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
      "build/eco/src/tb/llr_ref_pkg.sv",
      "build/eco/src/tb/sorella_llr_tb.sv"
    ],
    "inc": [
      "build/eco/src/rtl",
      "build/eco/src/tb"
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
      "+test=quiet_edge"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/llr_ref_model.svh",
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