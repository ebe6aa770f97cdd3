// Shared constants of the Bowsprit-ACQ core.
package bowsprit_pkg;

  // IDENTIFICATION
  localparam logic [31:0] CHIP_ID = 32'hB05A0001;
  localparam logic [31:0] JTAG_IDCODE = 32'h1B05A001;

  // JTAG INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // SPI SPACES
  localparam logic [2:0] SPACE_REGISTERS = 3'd0;
  localparam logic [2:0] SPACE_REPLICA = 3'd1;
  localparam logic [2:0] SPACE_ACCUMULATION = 3'd2;

  // REGISTER NUMBERS
  localparam logic [11:0] REG_CHIP_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h001;
  localparam logic [11:0] REG_STATUS = 12'h002;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h003;
  localparam logic [11:0] REG_IRQ_MASK = 12'h004;
  localparam logic [11:0] REG_FE_CTRL = 12'h005;
  localparam logic [11:0] REG_LIVE_COUNT = 12'h006;
  localparam logic [11:0] REG_SEARCH_L = 12'h008;
  localparam logic [11:0] REG_CODE_PERIOD = 12'h009;
  localparam logic [11:0] REG_PHASE_OFFSET = 12'h00A;
  localparam logic [11:0] REG_SLICE0_FREQ = 12'h00B;
  localparam logic [11:0] REG_SLICE1_FREQ = 12'h00C;
  localparam logic [11:0] REG_DWELLS = 12'h00D;
  localparam logic [11:0] REG_POWER_SHIFT = 12'h00E;
  localparam logic [11:0] REG_CODE_AID = 12'h00F;
  localparam logic [11:0] REG_LIST_C1 = 12'h010;
  localparam logic [11:0] REG_LIST_SETTINGS = 12'h011;
  localparam logic [11:0] REG_TRACK_L = 12'h012;
  localparam logic [11:0] REG_LOOP_GAINS = 12'h013;
  localparam logic [11:0] REG_LOCK_THRESH = 12'h014;
  localparam logic [11:0] REG_AGC_CTRL = 12'h015;
  localparam logic [11:0] REG_AGC_LIMITS = 12'h016;
  localparam logic [11:0] REG_AGC_GAIN = 12'h017;
  localparam logic [11:0] REG_CAPTURE_MODE = 12'h018;
  localparam logic [11:0] REG_CAPTURE_AT = 12'h019;
  localparam logic [11:0] REG_DWELL_SPACING = 12'h01A;

  // IRQ_STATUS BITS
  localparam int IRQ_SEARCH_DONE = 0;
  localparam int IRQ_SEARCH_ABORTED = 1;
  localparam int IRQ_START_REJECTED = 2;
  localparam int IRQ_CODE_WRITE_REJECTED = 3;
  localparam int IRQ_BIST_DONE = 4;
  localparam int IRQ_CAPTURE_DONE = 5;
  localparam int IRQ_CAPTURE_LATE = 6;
  localparam int IRQ_CH_LOST_LOCK = 8;
  localparam int IRQ_SEED_LATE = 12;
  localparam int IRQ_SEED_REJECTED = 16;
  localparam logic [31:0] IRQ_IMPLEMENTED = 32'h000F_FF7F;

  // MEMORY BIST
  localparam int NUM_MACROS = 11;

endpackage
