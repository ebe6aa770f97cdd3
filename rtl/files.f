rtl/bowsprit_pkg.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/idcode_version.sv
rtl/sram_512x64.sv
rtl/sram_512x32.sv
rtl/sram_256x32.sv
rtl/frontend.sv
rtl/sample_fifo.sv
rtl/spi_slave.sv
rtl/regfile.sv
rtl/jtag_tap.sv
rtl/mbist.sv
rtl/search_ctrl.sv
rtl/snapshot_store.sv
rtl/code_store.sv
rtl/carrier_rotator.sv
rtl/correlator_array.sv
rtl/partial_store.sv
rtl/fft16.sv
rtl/power_accum.sv
rtl/peak_sort.sv
rtl/track_seed.sv
rtl/track_channel.sv
rtl/track_loop.sv
rtl/bowsprit_core.sv
rtl/bowsprit.sv
