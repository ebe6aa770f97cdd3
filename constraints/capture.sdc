# CLOCKS
# A capture cycle with both functional clocks pulsed on one 20 MHz tester
# edge. This mode is not signed off: it shows the hold slack between the two
# domains when patterns pulse them together.
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name sample_clk -period 50.0 [get_ports sample_clk]
create_clock -name tck -period 100.0 [get_ports tck]

set_clock_uncertainty -setup 1.5 [get_clocks {clk sample_clk}]
set_clock_uncertainty -setup 3.0 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [all_clocks]

# CASE ANALYSIS
# Test mode stays high and the scan enable is low, so every flop takes its
# functional input and the clock gates follow their enables.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# CLOCK CROSSINGS
# The TAP stays asynchronous to the shift clocks. The BIST request and
# acknowledge cross through synchronizers, held to one core clock period at
# speed, and have no hold check.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# DRIVERS, LOADS AND LIMITS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
# The board loads every output with 10 pF, as the transceiver does.
set_load 10.0 [all_outputs]
# The JTAG header trace is shorter than the board loads of the other outputs.
set_load 5.0 [get_ports tdo]
set_max_fanout 8 [current_design]

# The transceiver pads drive their 10 pF with edges near 3.8 ns at the slow
# corner, inside the range of the pads' own tables. The design limit sits
# above that, and cell pins keep the tighter limits of their Liberty.
set_max_transition 4.0 [current_design]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TRANSCEIVER PORT
# The budgets count from the clock at its pad, as the port limits require, so the
# insertion delay is part of each port path.
set_input_delay -clock sample_clk -max 25.0 [get_ports {trx_i[*] trx_q[*]}]
set_input_delay -clock sample_clk -min 0.0 [get_ports {trx_i[*] trx_q[*]}]
set_output_delay -clock sample_clk -max 25.0 [get_ports {trx_agc[*]}]
set_output_delay -clock sample_clk -min 0.0 [get_ports {trx_agc[*]}]

# JTAG
set_input_delay -clock tck -max 40.0 [get_ports {tdi tms}]
set_input_delay -clock tck -min 0.0 [get_ports {tdi tms}]
# tdo is launched on the falling edge of tck, so its path has half a period.
set_output_delay -clock tck -max 35.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# The TAP reset is asynchronous to tck. Its release is bounded to a fifth of
# the tck period, and it has no hold check against any clock. The zero input
# delay only gives the bound a start point.
set_input_delay 0.0 -clock tck [get_ports trst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# HOST PORT AND RESET
# The SPI inputs are sampled by two-flop synchronizers on clk, and the reset
# enters through a reset synchronizer. Each input is bounded to one core clock
# period, and none has a hold check.
set_input_delay 0.0 -clock clk [get_ports {spi_sck spi_cs_n spi_mosi rst_n}]
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {spi_sck spi_cs_n spi_mosi rst_n}]
set_false_path -hold -from [get_ports {spi_sck spi_cs_n spi_mosi rst_n}]

# spi_miso and irq are read by the host through its own synchronizers, a
# bounded number of clk cycles after spi_sck falls. They are bounded to one
# core clock period from their launching register.
set_output_delay 0.0 -clock clk [get_ports {spi_miso irq}]
set_max_delay 8.695 -ignore_clock_latency -to [get_ports {spi_miso irq}]
set_false_path -hold -to [get_ports {spi_miso irq}]

# SCAN PORT
set_input_delay -clock clk -max 10.0 [get_ports {scan_in[*]}]
set_input_delay -clock clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock clk -max 10.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]
