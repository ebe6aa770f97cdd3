{
  "top": "bowsprit",
  "files": [
    "build/eco/src/rtl/bowsprit_pkg.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/idcode_version.sv",
    "build/eco/src/rtl/sram_512x64.sv",
    "build/eco/src/rtl/sram_512x32.sv",
    "build/eco/src/rtl/sram_256x32.sv",
    "build/eco/src/rtl/frontend.sv",
    "build/eco/src/rtl/sample_fifo.sv",
    "build/eco/src/rtl/spi_slave.sv",
    "build/eco/src/rtl/regfile.sv",
    "build/eco/src/rtl/jtag_tap.sv",
    "build/eco/src/rtl/mbist.sv",
    "build/eco/src/rtl/search_ctrl.sv",
    "build/eco/src/rtl/snapshot_store.sv",
    "build/eco/src/rtl/code_store.sv",
    "build/eco/src/rtl/carrier_rotator.sv",
    "build/eco/src/rtl/correlator_array.sv",
    "build/eco/src/rtl/partial_store.sv",
    "build/eco/src/rtl/fft16.sv",
    "build/eco/src/rtl/power_accum.sv",
    "build/eco/src/rtl/peak_sort.sv",
    "build/eco/src/rtl/track_seed.sv",
    "build/eco/src/rtl/track_channel.sv",
    "build/eco/src/rtl/track_loop.sv",
    "build/eco/src/rtl/bowsprit_core.sv",
    "build/eco/src/rtl/bowsprit.sv"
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
