{
  "top": "bulbul_atw",
  "files": [
    "rtl/atw_pkg.sv",
    "rtl/atw_clock_gate.sv",
    "rtl/atw_sync.sv",
    "rtl/atw_reset_sync.sv",
    "rtl/atw_reset_copy.sv",
    "rtl/atw_mask_copy.sv",
    "rtl/atw_sram_256x128.sv",
    "rtl/atw_sram_256x64.sv",
    "rtl/atw_apb_regs.sv",
    "rtl/atw_config_shadow.sv",
    "rtl/atw_frame_ctrl.sv",
    "rtl/atw_pose_input.sv",
    "rtl/atw_srt_divider.sv",
    "rtl/atw_grid.sv",
    "rtl/atw_vertex_store.sv",
    "rtl/atw_tile_setup.sv",
    "rtl/atw_interp.sv",
    "rtl/atw_window.sv",
    "rtl/atw_predictor.sv",
    "rtl/atw_fill_buffer.sv",
    "rtl/atw_axi_master.sv",
    "rtl/atw_filter.sv",
    "rtl/atw_output.sv",
    "rtl/bulbul_atw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "preset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bulbul_atw_tb",
    "files": [
      "tb/atw_axi_memory.sv",
      "tb/atw_apb_driver.sv",
      "tb/atw_pose_driver.sv",
      "tb/atw_pixel_checker.sv",
      "tb/bulbul_atw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=load90",
      "+test=idle",
      "+test=backpressure",
      "+test=fillrate",
      "+test=offsets",
      "+test=alias",
      "+test=resets",
      "+test=commit",
      "+test=limits",
      "+test=fullwidth",
      "+test=axierr"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/frame.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Performance enhancements for floating point module for Shakti processor, section 3.1.3"
    ]
  }
}