{
  "top": "pct_engine",
  "files": [
    "rtl/pct_pkg.sv",
    "rtl/pct_clock_gate.sv",
    "rtl/pct_bank_ram.sv",
    "rtl/pct_bank_pipe.sv",
    "rtl/pct_intake.sv",
    "rtl/pct_scan.sv",
    "rtl/pct_group_state.sv",
    "rtl/pct_rank_mul.sv",
    "rtl/pct_slice.sv",
    "rtl/pct_crc32c.sv",
    "rtl/pct_decoder.sv",
    "rtl/pct_repeater.sv",
    "rtl/pct_station.sv",
    "rtl/pct_distributor.sv",
    "rtl/pct_sequencer.sv",
    "rtl/pct_collector.sv",
    "rtl/pct_engine.sv"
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
  "bench": {
    "top": "pct_engine_tb",
    "files": [
      "tb/pct_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=errors",
      "+test=review",
      "+test=reset",
      "+test=reset +seed=3 +verilator+rand+reset+2",
      "+test=reset_random +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=reset_random +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=mapping"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/pct_model.py",
  "macros": [
    "fakeregfile_128x64",
    "pct_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pct_engine/setup.mk",
    "sdc": [
      "constraints/pct_engine.sdc"
    ]
  },
  "goal": {
    "figure": "batch_cycle_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}