{
  "top": "snoop_slice",
  "files": [
    "build/eco/last_beat/src/rtl/snoop_pkg.sv",
    "build/eco/last_beat/src/rtl/clock_gate.sv",
    "build/eco/last_beat/src/rtl/sram_wb.sv",
    "build/eco/last_beat/src/rtl/sram_req.sv",
    "build/eco/last_beat/src/rtl/slice_table.sv",
    "build/eco/last_beat/src/rtl/slice_queue.sv",
    "build/eco/last_beat/src/rtl/slice_data.sv",
    "build/eco/last_beat/src/rtl/slice_release.sv",
    "build/eco/last_beat/src/rtl/snoop_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "snoop_tb",
    "files": [
      "build/eco/last_beat/src/rtl/top_round_robin.sv",
      "build/eco/last_beat/src/rtl/top_queue.sv",
      "build/eco/last_beat/src/rtl/top_reset.sv",
      "build/eco/last_beat/src/rtl/top_ingress.sv",
      "build/eco/last_beat/src/rtl/top_steering.sv",
      "build/eco/last_beat/src/rtl/top_clock_enable.sv",
      "build/eco/last_beat/src/rtl/top_response_merge.sv",
      "build/eco/last_beat/src/rtl/top_data_merge.sv",
      "build/eco/last_beat/src/rtl/top_release_merge.sv",
      "build/eco/last_beat/src/rtl/top_registers.sv",
      "build/eco/last_beat/src/rtl/top_error_counters.sv",
      "build/eco/last_beat/src/rtl/top_mbist.sv",
      "build/eco/last_beat/src/rtl/snoop_responder.sv",
      "build/eco/last_beat/src/tb/snoop_ref_model.sv",
      "build/eco/last_beat/src/tb/snoop_scoreboard.sv",
      "build/eco/last_beat/src/tb/snoop_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=quarter",
      "+test=idle",
      "+test=resets",
      "+test=registers",
      "+test=errors",
      "+test=backpressure +seed=3",
      "+test=mbist",
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.g_column[0].g_slice[0].u_slice"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/last_beat/src/tb/snoop_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/snoop_slice/config.mk",
    "sdc": [
      "constraints/snoop_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_data_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
