`verilator_config

// kit models are linted by their maker
lint_off -file "*/ihp-sg13g2/libs.ref/*"

// pad supplies are joined by the power ring, not in the netlist
lint_off -rule PINMISSING -file "*rtl/bowsprit.sv" -match "*missing pin: 'iovdd'"
lint_off -rule PINMISSING -file "*rtl/bowsprit.sv" -match "*missing pin: 'iovss'"
lint_off -rule PINMISSING -file "*rtl/bowsprit.sv" -match "*missing pin: 'vdd'"
lint_off -rule PINMISSING -file "*rtl/bowsprit.sv" -match "*missing pin: 'vss'"
lint_off -rule DECLFILENAME -file "*tests/models/*"

// the drain chain's last stage takes no neighbour; the select past the end
// sits in the branch that the constant test on k leaves out
lint_off -rule SELRANGE -file "*rtl/correlator_array.sv" -match "*Selection index out of range*"

// the memory wrappers' guard checks rest while the clk reset is low
lint_off -rule SYNCASYNCNET -file "*rtl/bowsprit_core.sv" -match "*clk_rst_n*"
