{
  "top": "rovuma_rast",
  "files": [
    "rtl/droop_sensor.sv",
    "rtl/rast_alpha.sv",
    "rtl/rast_apb.sv",
    "rtl/rast_box.sv",
    "rtl/rast_cdc.sv",
    "rtl/rast_clock_gate.sv",
    "rtl/rast_color.sv",
    "rtl/rast_ctu.sv",
    "rtl/rast_ctu_rect.sv",
    "rtl/rast_drain.sv",
    "rtl/rast_droop.sv",
    "rtl/rast_fp16_add.sv",
    "rtl/rast_fp16_align.sv",
    "rtl/rast_fp16_mul.sv",
    "rtl/rast_fp16_to_fp8.sv",
    "rtl/rast_fp8_mul.sv",
    "rtl/rast_lane.sv",
    "rtl/rast_log_opacity.sv",
    "rtl/rast_minitile_fifo.sv",
    "rtl/rast_pixel_point.sv",
    "rtl/rast_regs.sv",
    "rtl/rast_reset_sync.sv",
    "rtl/rast_rgba8.sv",
    "rtl/rast_sram_accum.sv",
    "rtl/rast_sram_feature.sv",
    "rtl/rast_sram_fifo.sv",
    "rtl/rast_sram_index.sv",
    "rtl/rast_stall_register.sv",
    "rtl/rast_sync.sv",
    "rtl/rast_tile_buffer.sv",
    "rtl/rovuma_rast.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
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
    "top": "rovuma_rast_tb",
    "files": [
      "tb/rast_sensor_pkg.sv",
      "tb/rast_tb_pkg.sv",
      "tb/rast_tb_port_checks.sv",
      "tb/rovuma_rast_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=alarm,alarm_status",
      "+test=backpressure",
      "+test=backpressure +seed=3",
      "+test=stall,overflow",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=registers,revision",
      "+test=review",
      "+test=review +seed=7",
      "+test=throttle",
      "+test=droop_peak"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rast.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "droop_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rovuma_rast_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_blend_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FLICKER: fine-grained contribution-aware 3DGS acceleration, Sections III and IV"
    ]
  }
}
