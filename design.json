{
  "top": "bowsprit",
  "files": [
    "rtl/bowsprit_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/idcode_version.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/frontend.sv",
    "rtl/sample_fifo.sv",
    "rtl/spi_slave.sv",
    "rtl/regfile.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist.sv",
    "rtl/search_ctrl.sv",
    "rtl/snapshot_store.sv",
    "rtl/code_store.sv",
    "rtl/carrier_rotator.sv",
    "rtl/correlator_array.sv",
    "rtl/partial_store.sv",
    "rtl/fft16.sv",
    "rtl/power_accum.sv",
    "rtl/peak_sort.sv",
    "rtl/track_seed.sv",
    "rtl/track_channel.sv",
    "rtl/track_loop.sv",
    "rtl/bowsprit_core.sv",
    "rtl/bowsprit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "sample_clk",
      "period_ns": 38.461,
      "target_ns": 38.461
    },
    {
      "port": "tck",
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
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bowsprit_tb",
    "files": [
      "tb/spi_host.sv",
      "tb/jtag_host.sv",
      "tb/trx_source.sv",
      "tb/bowsprit_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=short",
      "+test=idle",
      "+test=track",
      "+test=dwells",
      "+test=resets_chip +seed=1",
      "+test=resets_fe +seed=2",
      "+test=spi",
      "+test=jtag"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/make_cases.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grid_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}