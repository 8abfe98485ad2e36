{
  "top": "cpr_tile",
  "files": [
    "rtl/cpr_pkg.sv",
    "rtl/cpr_clock_gate.sv",
    "rtl/cpr_sync.sv",
    "rtl/cpr_sram_128x64.sv",
    "rtl/cpr_sram_256x64.sv",
    "rtl/cpr_tile_ctrl.sv",
    "rtl/cpr_phase_rotator.sv",
    "rtl/cpr_lane.sv",
    "rtl/cpr_lane_select.sv",
    "rtl/cpr_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "cpr_top_tb",
    "files": [
      "rtl/cpr_sine_table.sv",
      "rtl/cpr_apb_slave.sv",
      "rtl/cpr_regs.sv",
      "rtl/cpr_ingress.sv",
      "rtl/cpr_symbol_buffer.sv",
      "rtl/cpr_broadcast.sv",
      "rtl/cpr_spine.sv",
      "rtl/cpr_metric_history.sv",
      "rtl/cpr_select.sv",
      "rtl/cpr_loop_filter.sv",
      "rtl/cpr_derotator.sv",
      "rtl/cpr_egress.sv",
      "rtl/cpr_top.sv",
      "sim/fakeram7_128x64.sv",
      "sim/fakeram_256x64.sv",
      "tb/cpr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=tracking",
      "+test=idle",
      "+test=qam16",
      "+test=windows",
      "+test=broken",
      "+test=apb",
      "+test=resets +seed=2",
      "+test=handshake +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cpr_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cpr_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
