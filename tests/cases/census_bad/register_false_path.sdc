# A false path between the two stages of the spi_sck synchronizer, both on
# clk, which the census must reject.
set_false_path -from [get_pins {u_core.u_spi_slave.u_sync_sck.stage1$_DFF_PN0_/CLK}] -to [get_pins {u_core.u_spi_slave.u_sync_sck.q$_DFF_PN0_/D}]
