{
  "top": "fsched_tile",
  "files": [
    "rtl/fsched_pkg.sv",
    "rtl/fsched_clock_gate.sv",
    "rtl/fsched_credit_filter.sv",
    "rtl/fsched_deficit.sv",
    "rtl/fsched_in_sched.sv",
    "rtl/fsched_link_buffer.sv",
    "rtl/fsched_link_register.sv",
    "rtl/fsched_out_sched.sv",
    "rtl/fsched_pick.sv",
    "rtl/fsched_tile.sv",
    "rtl/fsched_weight_bank.sv",
    "rtl/fsched_weight_loader.sv"
  ],
  "inc": [],
  "defines": {
    "FSCHED_NUM_CLASSES": "3"
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "fsched_tb",
    "files": [
      "rtl/fsched.sv",
      "rtl/fsched_axi_slave.sv",
      "rtl/fsched_clock_mux.sv",
      "rtl/fsched_credit_bus.sv",
      "rtl/fsched_sram_128x64.sv",
      "rtl/fsched_sync.sv",
      "rtl/fsched_tm_link.sv",
      "rtl/fsched_weight_table.sv",
      "rtl/fsched_xb_link.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/fsched_tb_pkg.sv",
      "tb/fsched_tm_model.sv",
      "tb/fsched_xb_model.sv",
      "tb/fsched_axi_master.sv",
      "tb/fsched_ref_model.sv",
      "tb/fsched_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "instance": "dut.g_tile[0].u_tile",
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
  "spec": "doc/plan.rst",
  "model": "model/fsched_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/fsched_tile/func.sdc",
      "constraints/fsched_tile/shift.sdc"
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
