# The functional constraints with 1.5 ns more on each SPI input path and on
# the spi_miso output path, where the host timing of the interface
# specification no longer holds.
source constraints/func.sdc
source constraints/func_static.sdc
set_input_delay 1.5 -clock clk [get_ports {spi_sck spi_cs_n spi_mosi}]
set_output_delay 1.5 -clock clk [get_ports spi_miso]
