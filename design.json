{
  "top": "cassino_are",
  "files": [
    "rtl/are_pkg.sv",
    "rtl/are_bank_sched.sv",
    "rtl/are_cdc.sv",
    "rtl/are_clock_gate.sv",
    "rtl/are_dma.sv",
    "rtl/are_early.sv",
    "rtl/are_fp32_add.sv",
    "rtl/are_port_reset.sv",
    "rtl/are_regs.sv",
    "rtl/are_reset_sync.sv",
    "rtl/are_rx.sv",
    "rtl/are_scoreboard.sv",
    "rtl/are_seq.sv",
    "rtl/are_slice.sv",
    "rtl/are_sram_256x128.sv",
    "rtl/are_sram_64x256.sv",
    "rtl/are_sync.sv",
    "rtl/are_tx.sv",
    "rtl/cassino_are.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.667,
      "target_ns": 0.667
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cassino_are_tb",
    "files": [
      "tb/cassino_are_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=fp_corners",
      "+test=bank_sorted",
      "+test=early_fill",
      "+test=back_to_back",
      "+test=backpressure",
      "+test=slow_peers",
      "+test=send_ahead",
      "+test=errors",
      "+test=resets",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/allreduce.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stream_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
