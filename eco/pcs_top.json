{
  "top": "pcs_top",
  "files": [
    "build/eco/src/rtl/common/pcs_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/sram_2p_64x64.sv",
    "rtl/common/sram_2c_128x64.sv",
    "build/eco/src/rtl/port/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pcs_clk",
      "period_ns": 0.969697,
      "target_ns": 0.969697
    },
    {
      "port": "fab_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "pcs_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcs_top_tb",
    "files": [
      "build/eco/src/tb/pcs_tb_pkg.sv",
      "build/eco/src/tb/pcs_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=max_packets",
      "+test=bad_pairs",
      "+test=link_drop",
      "+test=config",
      "+test=pcs_reset",
      "+test=fab_reset",
      "+test=both_resets",
      "+test=timeout",
      "+test=lane_faults",
      "+test=partner",
      "+test=response_bound"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/__init__.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "pcs_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pcs_top/config.mk",
    "sdc": [
      "constraints/pcs_top_func.sdc"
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
