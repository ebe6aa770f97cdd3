# KIT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF     = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF     = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
PAD_LEF      = $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
MACRO_NAMES  = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
MACRO_LEF    = $(foreach m,$(MACRO_NAMES),$(KIT_REF)/sg13g2_sram/lef/$(m).lef)
SLOW_LIBS    = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
               $(foreach m,$(MACRO_NAMES),$(KIT_REF)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
FAST_LIBS    = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
               $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
               $(foreach m,$(MACRO_NAMES),$(KIT_REF)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
RC_SETUP     = $(PLATFORM_DIR)/setRC.tcl

# SYNTHESIS
# Pads are only instantiated. The plain clock gate, the signal-hold cell and
# the strong reset flop stay out of use as in the kit's own flow.
DONT_USE_CELLS  = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
CLOCK_GATE_CELL = sg13g2_slgcp_1
TIE_HIGH_CELL   = sg13g2_tiehi L_HI
TIE_LOW_CELL    = sg13g2_tielo L_LO

# FLOORPLAN
# Cell area grows by scan, clock tree and repair between synthesis and the
# routed layout, and the core is sized so that the final utilization lands
# at CORE_UTILIZATION.
CORE_UTILIZATION  = 0.52
CELL_AREA_GROWTH  = 1.25
# Frozen with the RTL: the side that the sizing above gave for the netlist
# of the frozen RTL, in whole steps of the site grid.
CORE_SIDE         = 2298.24
SITE              = CoreSite
PAD_RING_GAP      = 60
IO_BONDPAD_SIZE   = 70
IO_SEALRING_SPACE = 70

# PADS
# Lists run west to east on the north and south sides and south to north on
# the west and east sides, as the pad rows are built.
PADS_NORTH = u_pad_iovdd_north u_pad_clk u_pad_rst_n u_pad_vdd_north u_pad_spi_sck u_pad_spi_cs_n \
             u_pad_spi_mosi u_pad_vss_north u_pad_spi_miso u_pad_irq u_pad_iovss_north
PADS_WEST  = u_pad_iovss_west u_pad_trx_agc_4 u_pad_trx_agc_3 u_pad_trx_agc_2 u_pad_trx_agc_1 u_pad_trx_agc_0 \
             u_pad_vss_west u_pad_trx_q_3 u_pad_trx_q_2 u_pad_trx_q_1 u_pad_trx_q_0 u_pad_sample_clk \
             u_pad_trx_i_0 u_pad_trx_i_1 u_pad_trx_i_2 u_pad_trx_i_3 u_pad_vdd_west u_pad_iovdd_west
PADS_EAST  = u_pad_iovss_east u_pad_scan_out_3 u_pad_scan_out_2 u_pad_scan_out_1 u_pad_scan_out_0 \
             u_pad_scan_in_3 u_pad_scan_in_2 u_pad_vss_east u_pad_scan_in_1 u_pad_scan_in_0 u_pad_scan_en \
             u_pad_test_mode u_pad_trst_n u_pad_vdd_east u_pad_tdo u_pad_tdi u_pad_tms u_pad_tck u_pad_iovdd_east
PADS_SOUTH = u_pad_iovss_south u_pad_vdd_south_0 u_pad_vss_south_0 u_pad_vdd_south_1 u_pad_vss_south_1 \
             u_pad_iovdd_south
IO_FILLERS = sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200

# MACROS
MACRO_HALO        = 40
MACRO_PAIR_GAP    = 120
MACRO_CENTRE_GAP  = 100

# POWER GRID
# Supply pins of the SRAM macros and the core net of each.
MACRO_SUPPLY_PINS = VDD! VDD VDDARRAY! VDD VSS! VSS

# The Metal1 rails between TopMetal1 straps carry most of the static drop, so
# the TopMetal1 pitch is the finer one. The macro strap pitch keeps a stripe
# of each net across every supply bar of a macro, the shortest of which is
# 38.8 um long.
GRID_STRAP_WIDTH = 2.2
GRID_TM1_PITCH   = 25.2
GRID_TM2_PITCH   = 50.4
MACRO_M5_WIDTH   = 2.0
MACRO_M5_PITCH   = 24.0
MACRO_TM1_WIDTH  = 2.2
MACRO_TM1_PITCH  = 24.0

# SCAN
SCAN_CHAINS       = 4
SCAN_EXCLUDE      = u_core.u_jtag_tap*
SYNC_FIRST_STAGE  = *.stage1*
LOCKUP_CELL       = sg13g2_dllrq_1

# PLACEMENT
PLACE_DENSITY     = 0.60
PLACE_SEED        = 1

# ROUTING
MIN_ROUTING_LAYER = Metal1
MAX_ROUTING_LAYER = Metal5
