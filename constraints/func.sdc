# CLOCKS
create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name sample_clk -period 38.461 [get_ports sample_clk]
create_clock -name tck -period 100.0 [get_ports tck]

set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -setup 1.154 [get_clocks sample_clk]
set_clock_uncertainty -setup 3.0 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [all_clocks]

# CLOCK CROSSINGS
# The three clocks are asynchronous. Each crossing is held to one core clock
# period of wire and logic, so that Gray pointers and handshakes stay coherent,
# and its hold check is dropped because the synchronizer absorbs it.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks sample_clk] -to [get_clocks clk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks sample_clk]
set_false_path -hold -from [get_clocks sample_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks sample_clk]

# The BIST request and acknowledge cross between the TAP and the core clock
# through synchronizers, bounded like the sample crossings.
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

# HOST PORT
# The SPI inputs are oversampled on clk through two-flop synchronizers, so
# they keep no phase to clk. The host's setup and hold for spi_mosi and its
# setup for spi_miso are derived from the bounds here, which replace the
# clocked checks. Each input reaches its first synchronizer flop within
# 2.0 ns, setup included, and no sooner than that flop's hold time.
set_input_delay 0.0 -clock clk [get_ports {spi_sck spi_cs_n spi_mosi}]
set_max_delay 2.0 -ignore_clock_latency -from [get_ports {spi_sck spi_cs_n spi_mosi}] -to [get_clocks clk]
set_min_delay 0.0 -ignore_clock_latency -from [get_ports {spi_sck spi_cs_n spi_mosi}] -to [get_clocks clk]

# spi_miso changes 3 to 4 clk cycles after spi_sck falls, and the host
# samples it at the next rising edge of spi_sck. For the same host timing it
# reaches its pin within 6.1 ns of its flop's clock, and never before it.
set_output_delay 0.0 -clock clk [get_ports {spi_miso irq}]
set_max_delay 6.1 -ignore_clock_latency -to [get_ports {spi_miso}]
set_min_delay 0.0 -ignore_clock_latency -to [get_ports {spi_miso}]

# irq is a level that the host takes through its own synchronizer. It is
# bounded to one core clock period from its register, without a hold check.
set_max_delay 8.695 -ignore_clock_latency -to [get_ports {irq}]
set_false_path -hold -to [get_ports {irq}]

# RESET
# rst_n enters through a reset synchronizer in each domain. It is bounded to
# one core clock period and has no hold check.
set_input_delay 0.0 -clock clk [get_ports {rst_n}]
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {rst_n}]
set_false_path -hold -from [get_ports {rst_n}]

# TEST PORT
# test_mode and scan_en are static while the core clock runs at speed, and the
# scan ports carry data only in shift, which has its own constraints. Each is
# bounded to one core clock period, without a hold check.
set_input_delay 0.0 -clock clk [get_ports {test_mode scan_en scan_in[*]}]
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {test_mode scan_en scan_in[*]}]
set_false_path -hold -from [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay 0.0 -clock clk [get_ports {scan_out[*]}]
set_max_delay 8.695 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
