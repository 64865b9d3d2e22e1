{
  "top": "lane_tile",
  "files": [
    "rtl/lamego_pkg.sv",
    "rtl/lamego_clock_gate.sv",
    "rtl/lamego_reset_sync.sv",
    "rtl/lamego_sync.sv",
    "rtl/lamego_tie.sv",
    "rtl/tile_config.sv",
    "rtl/tile_csa_tree.sv",
    "rtl/tile_gain_stage.sv",
    "rtl/tile_interpolator.sv",
    "rtl/tile_lateral_stage.sv",
    "rtl/tile_lookback_stage.sv",
    "rtl/tile_multiply_add.sv",
    "rtl/tile_output_stage.sv",
    "rtl/tile_product_rows.sv",
    "rtl/tile_recursion.sv",
    "rtl/tile_result_bus.sv",
    "rtl/tile_wrap_bus.sv",
    "rtl/lane_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.667,
      "target_ns": 0.667
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "lamego_tb",
    "files": [
      "rtl/trig_control.sv",
      "rtl/trig_event.sv",
      "rtl/trig_fifo.sv",
      "rtl/trig_late_select.sv",
      "rtl/trig_port.sv",
      "rtl/trig_registers.sv",
      "rtl/trig_reset.sv",
      "rtl/trig_results.sv",
      "rtl/trig_scan.sv",
      "rtl/trig_select.sv",
      "rtl/lamego_trig.sv",
      "tb/lamego_gating.sv",
      "tb/lamego_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.tile[8].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=reset_main",
      "+test=reset_reg",
      "+test=backpressure",
      "+test=sequence",
      "+test=fraction",
      "+test=select",
      "+test=saturation",
      "+test=regcdc",
      "+test=rounding",
      "+test=restart",
      "+test=reset_linger"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/lamego_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lane_tile/func.sdc"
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
