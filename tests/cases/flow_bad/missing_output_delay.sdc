source constraints/func.sdc
unset_output_delay -clock sample_clk [get_ports {trx_agc[0]}]
