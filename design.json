{
  "top": "girder",
  "files": [
    "rtl/girder_pkg.sv",
    "rtl/dmd_pkg.sv",
    "rtl/clock_gate.v",
    "rtl/dmd_cordic.sv",
    "rtl/dmd_crc.sv",
    "rtl/dmd_decode.sv",
    "rtl/dmd_disc.sv",
    "rtl/dmd_divide.sv",
    "rtl/dmd_estimate.sv",
    "rtl/dmd_frame.sv",
    "rtl/dmd_level.sv",
    "rtl/dmd_mag.sv",
    "rtl/dmd_sync.sv",
    "rtl/dmd_ted.sv",
    "rtl/dmd_timing.sv",
    "rtl/fb.sv",
    "rtl/fb_port.sv",
    "rtl/fb_ram.v",
    "rtl/fb_reader.sv",
    "rtl/girder.v",
    "rtl/girder_core.sv",
    "rtl/live_dmd.sv",
    "rtl/mbist.sv",
    "rtl/regs.sv",
    "rtl/res_dmd.sv",
    "rtl/reset_sync.v",
    "rtl/sic_acquire.sv",
    "rtl/sic_alloc.sv",
    "rtl/sic_encoder.sv",
    "rtl/sic_engine.sv",
    "rtl/sic_lane.sv",
    "rtl/sic_nco.sv",
    "rtl/sic_readback.sv",
    "rtl/sic_table.sv",
    "rtl/smp_fifo.sv",
    "rtl/smp_rx.sv",
    "rtl/smp_scale.sv",
    "rtl/spi_if.sv",
    "rtl/sync_bit.v",
    "rtl/test_ctrl.sv",
    "rtl/win_port.sv",
    "rtl/win_ram.v",
    "rtl/win_wr.sv",
    "rtl/win_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "smp_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "spi_sck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "girder_tb",
    "files": [
      "rtl/girder_pkg.sv",
      "model/wmbus_model_pkg.sv",
      "tb/sram_test_pkg.sv",
      "tb/girder_tb_pkg.sv",
      "tb/spi_host.sv",
      "tb/smp_driver.sv",
      "tb/record_checker.sv",
      "tb/girder_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=mode_t",
      "+test=mode_c",
      "+test=collision",
      "+test=storm",
      "+test=fb_wrap",
      "+test=sample_port",
      "+test=spi",
      "+test=bist",
      "+test=resets",
      "+test=review",
      "+test=residual",
      "+test=random_collision +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/wmbus_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/girder.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sic_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
