{
  "top": "mlse_tile",
  "files": [
    "rtl/mlse_pkg.sv",
    "rtl/mlse_clock_gate.sv",
    "rtl/mlse_bmu.sv",
    "rtl/mlse_acs.sv",
    "rtl/mlse_srf.sv",
    "rtl/mlse_traceback.sv",
    "rtl/mlse_tile_config.sv",
    "rtl/mlse_window_ctrl.sv",
    "rtl/mlse_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mlse_tb",
    "files": [
      "rtl/mlse_axil_slave.sv",
      "rtl/mlse_collector.sv",
      "rtl/mlse_config_bus.sv",
      "rtl/mlse_feeder_reader.sv",
      "rtl/mlse_feeder_writer.sv",
      "rtl/mlse_input_stage.sv",
      "rtl/mlse_output_stage.sv",
      "rtl/mlse_reset_ctrl.sv",
      "rtl/mlse_scheduler.sv",
      "rtl/mlse_sram.sv",
      "rtl/mlse_sync.sv",
      "rtl/mlse_top.sv",
      "tb/mlse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_0",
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
  "macros": [],
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/mlse_tile.func.sdc"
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
