{
  "top": "cpr_top",
  "files": [
    "rtl/cpr_pkg.sv",
    "rtl/cpr_clock_gate.sv",
    "rtl/cpr_sync.sv",
    "rtl/cpr_sram_128x64.sv",
    "rtl/cpr_sram_256x64.sv",
    "rtl/cpr_sine_table.sv",
    "rtl/cpr_tile_ctrl.sv",
    "rtl/cpr_phase_rotator.sv",
    "rtl/cpr_lane.sv",
    "rtl/cpr_lane_select.sv",
    "rtl/cpr_tile.sv",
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
    "rtl/cpr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cpr_top_tb",
    "files": [
      "tb/cpr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tracking",
      "+test=idle",
      "+test=qam16",
      "+test=windows",
      "+test=broken",
      "+test=apb",
      "+test=resets +seed=2",
      "+test=handshake +seed=3",
      "+test=winners",
      "+test=ties",
      "+test=holdover +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cpr_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "cpr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cpr_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_symbols_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
