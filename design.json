{
  "top": "lamego_trig",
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
    "rtl/lane_tile.sv",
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
    "rtl/lamego_trig.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.711,
      "target_ns": 0.711
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lamego_tb",
    "files": [
      "tb/lamego_gating.sv",
      "tb/lamego_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
  "macros": [
    "lane_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lamego_trig/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 16
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
