{
  "top": "line_coverage",
  "files": [
    "rtl/line_coverage_pkg.sv",
    "rtl/bin_pointers.sv",
    "rtl/bin_queues.sv",
    "rtl/bin_write_buffer.sv",
    "rtl/block_list.sv",
    "rtl/clock_gate.sv",
    "rtl/coarse_stage.sv",
    "rtl/fine_edge.sv",
    "rtl/fine_stage.sv",
    "rtl/line_ingress.sv",
    "rtl/line_setup.sv",
    "rtl/read_port.sv",
    "rtl/register_bridge.sv",
    "rtl/register_file.sv",
    "rtl/reset_sync.sv",
    "rtl/setup_booth_encoder.sv",
    "rtl/setup_mac.sv",
    "rtl/setup_multiplier.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_64x256.sv",
    "rtl/sync_cell.sv",
    "rtl/tile_walker.sv",
    "rtl/line_coverage.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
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
    "top": "line_coverage_tb",
    "files": [
      "tb/line_coverage_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=11",
      "+test=full_bins",
      "+test=register_change",
      "+test=extreme_lines",
      "+test=outside_window",
      "+test=poll_bin",
      "+test=list_backlog",
      "+test=core_reset",
      "+test=reset_sweep",
      "+test=short_reset",
      "+test=idle_reads"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/line_coverage_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
