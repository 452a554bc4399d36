{
  "top": "mlse_top",
  "files": [
    "rtl/mlse_pkg.sv",
    "rtl/mlse_acs.sv",
    "rtl/mlse_axil_slave.sv",
    "rtl/mlse_bmu.sv",
    "rtl/mlse_clock_gate.sv",
    "rtl/mlse_collector.sv",
    "rtl/mlse_config_bus.sv",
    "rtl/mlse_feeder_reader.sv",
    "rtl/mlse_feeder_writer.sv",
    "rtl/mlse_input_stage.sv",
    "rtl/mlse_output_stage.sv",
    "rtl/mlse_reset_ctrl.sv",
    "rtl/mlse_scheduler.sv",
    "rtl/mlse_sram.sv",
    "rtl/mlse_srf.sv",
    "rtl/mlse_sync.sv",
    "rtl/mlse_tile.sv",
    "rtl/mlse_tile_config.sv",
    "rtl/mlse_top.sv",
    "rtl/mlse_traceback.sv",
    "rtl/mlse_window_ctrl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "axi_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mlse_tb",
    "files": [
      "tb/mlse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=swap",
      "+test=config",
      "+test=extremes",
      "+test=reset_core",
      "+test=reset_swap",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=reset_transfer +then=reset_offer",
      "+test=random",
      "+test=best_state"
    ]
  },
  "macros": [
    "fakeram7_128x64",
    "mlse_tile"
  ],
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/mlse_top.func.sdc"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mlse_model.py",
  "platform": "asap7",
  "goal": {
    "figure": "bench_decisions_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
