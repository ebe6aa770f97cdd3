# CORNERS
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_static.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# PORTS
# The board drives every input through a buffer of the kit's drive 4 and loads every output with 10 pF, as the
# transceiver port does; the requirements give no other board figures. tdo drives the short trace to the JTAG
# header, taken as 5 pF, because the tristate pad's own pin and 10 pF leave the range of its delay tables.
[[timing.port]]
name = "tdo"
load_ff = 5000

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# In shift the transceiver port keeps its functional budget against the one shift clock.
[[timing.port]]
name = "trx_*"
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

# Scan ports at 20 MHz: a fifth of the period each side for the tester.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# OUTPUT PADS
# Each output drives the 10 pF board load of the specification's port budgets, above the
# pads' own Liberty limits (2.1 to 6.5 pF, 1.2 ns) although their tables reach it.
[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_tdo/pad",
        "u_pad_trx_agc_0/pad", "u_pad_trx_agc_1/pad", "u_pad_trx_agc_2/pad", "u_pad_trx_agc_3/pad", "u_pad_trx_agc_4/pad",
        "u_pad_scan_out_0/pad", "u_pad_scan_out_1/pad", "u_pad_scan_out_2/pad", "u_pad_scan_out_3/pad"]
reason = "a pad's outside pin carries the board's 10 pF, which the pad's tables cover and its limits do not"

# PLATFORM
# The pad ring's cells and bond pads join the kit's standard cells.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]

# The kit's extra rules (its filler rules among them) run on every sign-off
# run; a release run leaves them out at this size, and make signoff then runs
# them in make check-kit-drc. The own rule stands for TopMetal2's wide-line
# space (TM2.bR), which the kit's deck as installed does not flag.
[decks]
extra_rules = true
own = ["checks/rules/tm2_wide_space.drc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into four chains after global placement"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where chain 0 passes from sample_clk to clk"

# LONG RUNS
# The live count's Gray bit 21 first rises after 2^25 raw samples, about 70 s of
# simulation with clk held. That is beyond the main bench's time and far beyond
# a netlist simulation, so the run stands apart.
[[extra_bench]]
top = "bowsprit_tb"
files = ["tb/spi_host.sv", "tb/jtag_host.sv", "tb/trx_source.sv", "tb/bowsprit_tb.sv"]
plusargs = ["+test=live"]

# POWER
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# The power tool weighs each memory's enables as independent and finds a
# seventh of the access power that the power check counts edge by edge. Each
# instance gets the largest shortfall of its master at full load (power check
# and sign-off on the layout of a0a7fd3), so that the drop is judged at no
# less than the counted full-load power.
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 0.857
macro_mw.RM_IHPSG13_1P_512x32_c2_bm_bist = 0.377
macro_mw.RM_IHPSG13_1P_256x32_c2_bm_bist = 0.326

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["spi_sck", "spi_mosi", "spi_cs_n"]
reason = "the SPI pins are oversampled on clk through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_sample_fifo.write_gray", "u_core.u_sample_fifo.read_gray"]
reason = "FIFO pointers in Gray code, one bit changes a step"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_frontend.live_gray", "u_core.u_frontend.agc_gray"]
reason = "the live count and the AGC gain cross in Gray code, one bit changes a step"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regfile.fe_reset_req", "u_core.u_frontend.fe_reset_ack", "u_core.fe_enable"]
reason = "front-end reset request and acknowledge, and the front-end enable, each a single flop"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regfile.agc_enable", "u_core.u_regfile.agc_manual"]
reason = "AGC enable and manual gain, taken together only after two equal synchronized samples of both"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_jtag_tap.bist_start_req", "u_core.u_mbist.start_ack", "u_core.u_mbist.done"]
reason = "four-phase BIST start request and acknowledge, and the done level, each a single flop; done falls in the cycle that the acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_sample_fifo.storage"]
reason = "FIFO words, read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist.fail"]
reason = "fail flags, latched into tck flops only while the synchronized done is high and the synchronized acknowledge low; rst_n does not clear them, and they change only while done is low or in the cycle that done or the acknowledge rises"

[[crossing]]
scheme = "static"
from = ["u_core.u_regfile.agc_high", "u_core.u_regfile.agc_low"]
reason = "AGC limits, written only while the AGC is disabled, as the specification requires"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "chip reset, asserted asynchronously and released through one reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode every reset_sync passes rst_n straight through, under the tester's control"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "TAP reset; the TAP stays in Test-Logic-Reset while tms is high at the release, as IEEE 1149.1 requires"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held by the tester for a whole test; selects the reset bypass"
