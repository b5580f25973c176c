{
  "top": "fsched",
  "files": [
    "build/eco/src/rtl/fsched_pkg.sv",
    "build/eco/src/rtl/fsched.sv",
    "build/eco/src/rtl/fsched_axi_slave.sv",
    "build/eco/src/rtl/fsched_clock_gate.sv",
    "build/eco/src/rtl/fsched_clock_mux.sv",
    "build/eco/src/rtl/fsched_credit_bus.sv",
    "build/eco/src/rtl/fsched_credit_filter.sv",
    "build/eco/src/rtl/fsched_deficit.sv",
    "build/eco/src/rtl/fsched_in_sched.sv",
    "build/eco/src/rtl/fsched_link_buffer.sv",
    "build/eco/src/rtl/fsched_link_register.sv",
    "build/eco/src/rtl/fsched_out_sched.sv",
    "build/eco/src/rtl/fsched_pick.sv",
    "build/eco/src/rtl/fsched_sram_128x64.sv",
    "build/eco/src/rtl/fsched_sync.sv",
    "build/eco/src/rtl/fsched_tile.sv",
    "build/eco/src/rtl/fsched_tm_link.sv",
    "build/eco/src/rtl/fsched_weight_bank.sv",
    "build/eco/src/rtl/fsched_weight_loader.sv",
    "build/eco/src/rtl/fsched_weight_table.sv",
    "build/eco/src/rtl/fsched_xb_link.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_axi",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fsched_tb",
    "files": [
      "build/eco/src/tb/fsched_tb_pkg.sv",
      "build/eco/src/tb/fsched_tm_model.sv",
      "build/eco/src/tb/fsched_xb_model.sv",
      "build/eco/src/tb/fsched_axi_master.sv",
      "build/eco/src/tb/fsched_ref_model.sv",
      "build/eco/src/tb/fsched_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sustained",
      "+test=virus",
      "+test=latency",
      "+test=permutation",
      "+test=fairness",
      "+test=backpressure",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=errors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fsched_model.py",
  "macros": [
    "fakeram7_128x64",
    "fsched_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/fsched/func.sdc",
      "constraints/fsched/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_grants_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
