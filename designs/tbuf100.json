{
  "top": "tbuf_chip",
  "files": [
    "rtl/tbuf_sync.sv",
    "rtl/tbuf_clock_gate.sv",
    "rtl/tbuf_clock_mux.sv",
    "rtl/tbuf_test_mux.sv",
    "rtl/tbuf_sram_2048x64.sv",
    "rtl/tbuf_sram_1024x64.sv",
    "rtl/tbuf_sram_1024x32.sv",
    "rtl/tbuf_bist_collar.sv",
    "rtl/tbuf_clock_reset.sv",
    "rtl/tbuf_sensor_port.sv",
    "rtl/tbuf_pixel_fifo.sv",
    "rtl/tbuf_strip_writer.sv",
    "rtl/tbuf_tile_former.sv",
    "rtl/tbuf_compressor.sv",
    "rtl/tbuf_ring_writer.sv",
    "rtl/tbuf_directory.sv",
    "rtl/tbuf_bank_arbiter.sv",
    "rtl/tbuf_crossbar.sv",
    "rtl/tbuf_bank_port.sv",
    "rtl/tbuf_request_port.sv",
    "rtl/tbuf_read_check.sv",
    "rtl/tbuf_read_fetch.sv",
    "rtl/tbuf_decompressor.sv",
    "rtl/tbuf_pixel_out.sv",
    "rtl/tbuf_reg_ring.sv",
    "rtl/tbuf_mbist.sv",
    "rtl/tbuf_core.sv",
    "rtl/tbuf_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "sen_pclk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sen_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tbuf_tb",
    "files": [
      "tb/tbuf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=strips",
      "+test=tiles",
      "+test=narrow",
      "+test=rate",
      "+test=reset_core",
      "+test=reset_sensor",
      "+test=reset_ring",
      "+test=bist",
      "+test=evict",
      "+test=reset_traffic"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tbuf_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/tbuf.sdc"
    ]
  },
  "goal": {
    "figure": "bench_readout_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
