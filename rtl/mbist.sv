// March C- memory BIST engine with the clk side of the TAP start handshake.
module mbist (
  input  logic         clk,            // ungated, always-on part
  input  logic         march_clk,      // mbist gated clock
  input  logic         rst_n,
  input  logic         start_req,      // tck domain
  output logic         start_ack,
  output logic         done,           // kept through rst_n
  output logic [10:0]  fail,           // kept through rst_n
  output logic         bist_active,
  output logic         ev_bist_done,
  output logic         gate_enable,
  output logic [10:0]  bist_en,
  output logic [10:0]  bist_men,
  output logic         bist_wen,
  output logic         bist_ren,
  output logic [8:0]   bist_addr,
  output logic         bist_data,      // written to every bit of the word
  input  logic [255:0] snap_dout_flat,
  input  logic [31:0]  code_dout,
  input  logic [63:0]  part_dout_flat,
  input  logic [255:0] acc_dout_flat
);

  // START HANDSHAKE
  // The acknowledge rises only for a request that starts a march, or for one that is
  // already high when the synchronizer has refilled after rst_n, which starts none, so
  // neither a random TAP state nor rst_n alone starts a march. It falls with the request.
  logic request_sync;
  logic [1:0] settle_count;
  logic settled;
  logic recover;
  logic start;
  logic march_finished;
  logic march_busy;

  sync_2ff u_sync_request (.clk(clk), .rst_n(rst_n), .d(start_req), .q(request_sync));

  assign recover = (settle_count == 2'd2);
  assign settled = (settle_count == 2'd3);
  assign start = settled && request_sync && !start_ack && !bist_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 2'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_ack <= 1'b0;
      bist_active <= 1'b0;
      ev_bist_done <= 1'b0;
    end else begin
      ev_bist_done <= 1'b0;
      if (!request_sync) begin
        start_ack <= 1'b0;
      end else if (recover || start) begin
        start_ack <= 1'b1;
      end
      if (start) begin
        bist_active <= 1'b1;
      end else if (bist_active && march_finished) begin
        bist_active <= 1'b0;
        ev_bist_done <= 1'b1;
      end
    end
  end

  // RESULT
  // done and the fail flags have no reset, so that rst_n never changes them while the
  // TAP takes them. After rst_n, a march that the reset cut, or a request that it met,
  // ends with done and every fail flag set. At a start, done falls in the cycle that the
  // acknowledge rises, and the TAP looks at done only after it has seen the acknowledge.
  logic [10:0] mismatch;
  logic [10:0] compare_enable [2];

  always_ff @(posedge clk) begin
    if (recover && (request_sync || !done)) begin
      done <= 1'b1;
      fail <= 11'h7FF;
    end else if (start) begin
      done <= 1'b0;
      fail <= 11'd0;
    end else begin
      if (bist_active && march_finished) begin
        done <= 1'b1;
      end
      fail <= fail | (compare_enable[1] & mismatch);
    end
  end

  assign gate_enable = bist_active | march_busy;

  // MARCH SEQUENCER
  // ENTER and LEAVE last two cycles each, so that no access falls in the cycle before, at or
  // after any change of the BIST select.
  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    MARCH,
    EXIT,
    LEAVE,
    DRAIN,
    FINISH
  } state_t;

  state_t state;
  logic [2:0] phase;
  logic [2:0] element;
  logic [8:0] step;
  logic operation;
  logic [1:0] drain_count;
  logic guard_count;
  logic last_step;
  logic last_operation;

  assign last_step = (step == 9'd511);
  assign last_operation = (element == 3'd0 || element == 3'd5) ? 1'b1 : operation;
  assign march_finished = (state == FINISH);
  assign march_busy = (state != IDLE);

  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      phase <= 3'd0;
      element <= 3'd0;
      step <= 9'd0;
      operation <= 1'b0;
      drain_count <= 2'd0;
      guard_count <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (bist_active) begin
            state <= ENTER;
            phase <= 3'd0;
            guard_count <= 1'b0;
          end
        end
        ENTER: begin
          guard_count <= 1'b1;
          if (guard_count) begin
            state <= MARCH;
            element <= 3'd0;
            step <= 9'd0;
            operation <= 1'b0;
          end
        end
        MARCH: begin
          if (!last_operation) begin
            operation <= 1'b1;
          end else begin
            operation <= 1'b0;
            step <= step + 9'd1;
            if (last_step) begin
              if (element == 3'd5) begin
                state <= EXIT;
              end else begin
                element <= element + 3'd1;
              end
            end
          end
        end
        EXIT: begin
          state <= LEAVE;
          guard_count <= 1'b0;
        end
        LEAVE: begin
          guard_count <= 1'b1;
          if (!guard_count) begin
            state <= LEAVE;
          end else if (phase == 3'd4) begin
            state <= DRAIN;
            drain_count <= 2'd0;
          end else begin
            state <= ENTER;
            phase <= phase + 3'd1;
            guard_count <= 1'b0;
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd2) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (!bist_active) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // COMMAND DECODE
  logic [10:0] phase_macros;
  logic [8:0] address;
  logic access_read;
  logic access_write;
  logic write_value;
  logic read_value;

  always_comb begin
    case (phase)
      3'd0: phase_macros = 11'b000_0000_0011;
      3'd1: phase_macros = 11'b000_0000_1100;
      3'd2: phase_macros = 11'b000_0111_0000;
      3'd3: phase_macros = 11'b001_1000_0000;
      default: phase_macros = 11'b110_0000_0000;
    endcase
  end

  assign address = (element == 3'd3 || element == 3'd4) ? ~step : step;
  assign access_read = (state == MARCH) && (element != 3'd0) && !operation;
  assign access_write = (state == MARCH) && ((element == 3'd0) || (element != 3'd5 && operation));
  assign write_value = element[0];
  assign read_value = (element == 3'd2 || element == 3'd4);

  // COMMAND REGISTERS
  logic [10:0] access_macros;

  always_comb begin
    access_macros = phase_macros;
    if (address[8]) begin
      access_macros[4] = 1'b0;
    end
  end

  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 11'd0;
      bist_men <= 11'd0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= 9'd0;
      bist_data <= 1'b0;
    end else begin
      bist_en <= (state == ENTER || state == MARCH || state == EXIT) ? phase_macros : 11'd0;
      bist_men <= (access_read || access_write) ? access_macros : 11'd0;
      bist_wen <= access_write;
      bist_ren <= access_read;
      bist_addr <= address;
      bist_data <= write_value;
    end
  end

  // COMPARE PIPELINE
  logic expected [2];
  logic read_expected;

  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_enable[0] <= 11'd0;
      compare_enable[1] <= 11'd0;
      expected[0] <= 1'b0;
      expected[1] <= 1'b0;
    end else begin
      compare_enable[0] <= bist_ren ? bist_men : 11'd0;
      compare_enable[1] <= compare_enable[0];
      expected[0] <= read_expected;
      expected[1] <= expected[0];
    end
  end

  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_expected <= 1'b0;
    end else begin
      read_expected <= read_value;
    end
  end

  // COMPARATORS
  for (genvar m = 0; m < 4; m++) begin : g_snap_compare
    assign mismatch[m] = snap_dout_flat[64*m +: 64] != {64{expected[1]}};
    assign mismatch[m + 7] = acc_dout_flat[64*m +: 64] != {64{expected[1]}};
  end

  assign mismatch[4] = code_dout != {32{expected[1]}};
  assign mismatch[5] = part_dout_flat[31:0] != {32{expected[1]}};
  assign mismatch[6] = part_dout_flat[63:32] != {32{expected[1]}};

endmodule
