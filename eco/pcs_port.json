{
  "top": "pcs_port",
  "files": [
    "build/eco/src/rtl/common/pcs_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/sram_2p_64x64.sv",
    "rtl/common/sram_2c_128x64.sv",
    "build/eco/src/rtl/port/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pcs_clk",
      "period_ns": 0.969697,
      "target_ns": 0.969697
    }
  ],
  "reset": {
    "port": "pcs_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pcs_port_tb",
    "files": [
      "build/eco/src/tb/pcs_tb_pkg.sv",
      "build/eco/src/tb/pcs_port_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=fec_errors",
      "+test=markers",
      "+test=fec_toggle",
      "+test=credits",
      "+test=registers",
      "+test=reset_fec_off",
      "+test=resets",
      "+test=lane_outage",
      "+test=fec_training",
      "+test=lock_lost"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/__init__.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pcs_port/config.mk",
    "sdc": [
      "constraints/pcs_port_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
