// IEEE 1149.1 test access port with IDCODE, BYPASS and the MBIST register.
module jtag_tap
  import bowsprit_pkg::*;
(
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  input  logic        trst_n,
  output logic        tdo,
  output logic        tdo_en,
  output logic        bist_start_req,
  input  logic        bist_start_ack,  // clk domain
  input  logic        bist_done,       // clk domain
  input  logic [10:0] bist_fail        // clk domain, taken while bist_done is high and the acknowledge low
);

  // TAP CONTROLLER
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] instruction;
  logic [3:0] ir_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
      ir_shift <= 4'd0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR: ir_shift <= 4'b0001;
        SHIFT_IR: ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR: instruction <= ir_shift;
        default: ;
      endcase
    end
  end

  logic select_idcode;
  logic select_mbist;

  assign select_idcode = (instruction == IR_IDCODE);
  assign select_mbist = (instruction == IR_MBIST);

  // BIST HANDSHAKE
  // The request stays high until the engine acknowledges it. done is taken only after
  // that, once the acknowledge has fallen again, and the engine drops done in the cycle
  // that it raises the acknowledge, so a done seen then is this start's whether or not
  // tck ran during the march.
  logic ack_sync;
  logic done_sync;
  logic bist_waiting;                  // acknowledged, done not yet taken
  logic bist_running;
  logic bist_done_seen;
  logic [10:0] bist_pass;
  logic [31:0] dr_shift;
  logic start_command;

  sync_2ff u_sync_ack (.clk(tck), .rst_n(trst_n), .d(bist_start_ack), .q(ack_sync));
  sync_2ff u_sync_done (.clk(tck), .rst_n(trst_n), .d(bist_done), .q(done_sync));

  assign bist_running = bist_start_req | bist_waiting;
  assign start_command = (state == UPDATE_DR) && select_mbist && dr_shift[0] && !bist_running;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_start_req <= 1'b0;
      bist_waiting <= 1'b0;
      bist_done_seen <= 1'b0;
      bist_pass <= 11'd0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_start_req <= 1'b0;
      bist_waiting <= 1'b0;
      bist_done_seen <= 1'b0;
      bist_pass <= 11'd0;
    end else if (start_command) begin
      bist_start_req <= 1'b1;
      bist_done_seen <= 1'b0;
      bist_pass <= 11'd0;
    end else if (bist_start_req && ack_sync) begin
      bist_start_req <= 1'b0;
      bist_waiting <= 1'b1;
    end else if (bist_waiting && done_sync && !ack_sync) begin
      bist_waiting <= 1'b0;
      bist_done_seen <= 1'b1;
      bist_pass <= ~bist_fail;
    end
  end

  // IDCODE VERSION
  // Bits 31 to 28 of IDCODE come from tie cells that a metal-only revision
  // can reconnect; the other bits are the package's constant.
  logic [3:0] idcode_version_bits;

  (* dont_touch = "true" *) idcode_version #(.VALUE(JTAG_IDCODE[31:28])) u_version (
    .version(idcode_version_bits)
  );

  // DATA REGISTERS
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= 32'd0;
    end else begin
      case (state)
        CAPTURE_DR: begin
          if (select_idcode) begin
            dr_shift <= {idcode_version_bits, JTAG_IDCODE[27:0]};
          end else if (select_mbist) begin
            dr_shift <= {19'd0, bist_pass, bist_running, bist_done_seen};
          end else begin
            dr_shift <= 32'd0;
          end
        end
        SHIFT_DR: begin
          if (select_idcode) begin
            dr_shift <= {tdi, dr_shift[31:1]};
          end else if (select_mbist) begin
            dr_shift <= {19'd0, tdi, dr_shift[12:1]};
          end else begin
            dr_shift <= {31'd0, tdi};
          end
        end
        default: ;
      endcase
    end
  end

  // TDO ON THE FALLING EDGE
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
      tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule
