// Seed arithmetic turning a list entry into carrier word, code rate and code index.
module track_seed (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        stop,
  input  logic [31:0] slice_freq,
  input  logic [31:0] bin_step,
  input  logic [3:0]  bin,
  input  logic [7:0]  hypothesis,
  input  logic [12:0] offset,
  input  logic [13:0] period,
  input  logic [31:0] reference_count,
  input  logic [31:0] start_count,
  input  logic [15:0] code_aid,

  output logic        busy,
  output logic        done,
  output logic [31:0] freq,
  output logic [31:0] rate,
  output logic [12:0] index,
  output logic [8:0]  words
);

  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] BIN    = 3'd1;
  localparam logic [2:0] AID    = 3'd2;
  localparam logic [2:0] DRIFT  = 3'd3;
  localparam logic [2:0] BASE   = 3'd4;
  localparam logic [2:0] ROUND  = 3'd5;
  localparam logic [2:0] SPLIT  = 3'd6;
  localparam logic [2:0] MODULO = 3'd7;

  logic [2:0]  phase;
  logic [5:0]  count;
  logic [31:0] step;
  logic [3:0]  bin_bits;
  logic [15:0] aid_bits;
  logic [31:0] elapsed;              // E
  logic [13:0] phase_sum;            // p = (O + h) mod P
  logic signed [33:0] product;       // running sum of the two shift-add multiplies
  logic [47:0] scaled;               // F * CODE_AID
  logic [33:0] total;
  logic [8:0]  remainder;

  assign busy = (phase != IDLE);

  // results hold until the next start
  assign rate = {{8{scaled[47]}}, scaled[47:24]};
  assign index = {remainder[7:0], total[33:29]};

  // BIN TERM
  // Bit 3 of the bin weighs -8, subtracted below as the inverse plus a carry.
  logic [31:0] bin_term;

  always_comb begin
    case (count[1:0])
      2'd0: bin_term = step;
      2'd1: bin_term = {step[30:0], 1'b0};
      2'd2: bin_term = {step[29:0], 2'b00};
      default: bin_term = ~{step[28:0], 3'b000};
    endcase
  end

  // ADDER
  // Every step takes its turn on one adder. Both products are formed least significant
  // bit first, shifting the sum right, so the running sum stays within 34 bits. The
  // bits that F * CODE_AID shifts out collect at the top of scaled.
  logic [33:0] adder_x;
  logic [33:0] adder_y;
  logic        adder_carry;
  logic [33:0] adder_sum;
  logic        drift_bit;
  logic        drift_sign;

  assign drift_bit = scaled[0];
  assign drift_sign = (count == 6'd47);

  always_comb begin
    adder_x = 34'd0;
    adder_y = 34'd0;
    adder_carry = 1'b0;
    case (phase)
      BIN: begin
        adder_x = {{2{freq[31]}}, freq};
        if (bin_bits[count[1:0]]) begin
          adder_y = {{2{bin_term[31]}}, bin_term};
          adder_carry = (count[1:0] == 2'd3);
        end
      end
      AID: begin
        adder_x = product;
        adder_y = aid_bits[0] ? {{2{freq[31]}}, freq} : 34'd0;
      end
      // the top bit of F * CODE_AID weighs -2^47
      DRIFT: begin
        adder_x = product;
        if (drift_bit) begin
          adder_y = drift_sign ? ~{2'b00, elapsed} : {2'b00, elapsed};
          adder_carry = drift_sign;
        end
      end
      BASE: begin
        adder_x = {2'b00, elapsed};
        adder_y = {20'd0, phase_sum};
      end
      // delta = (H + 2^7) >>> 8 = ((H >>> 7) + 1) >>> 1 with H = (E F CODE_AID) >>> 48
      ROUND: begin
        adder_x = {{7{product[33]}}, product[33:7]};
        adder_carry = 1'b1;
      end
      SPLIT: begin
        adder_x = total;
        adder_y = {product[33], product[33:1]};
      end
      default: ;
    endcase
  end

  assign adder_sum = adder_x + adder_y + {33'd0, adder_carry};

  // REMAINDER STEP
  logic [9:0] remainder_shift;
  logic [9:0] remainder_diff;

  assign remainder_shift = {remainder, total[33]};
  assign remainder_diff = remainder_shift - {1'b0, words};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      count <= 6'd0;
      step <= 32'd0;
      bin_bits <= 4'd0;
      aid_bits <= 16'd0;
      elapsed <= 32'd0;
      phase_sum <= 14'd0;
      product <= 34'sd0;
      scaled <= 48'd0;
      total <= 34'd0;
      remainder <= 9'd0;
      done <= 1'b0;
      freq <= 32'd0;
      words <= 9'd0;
    end else begin
      done <= 1'b0;
      if (stop) begin
        phase <= IDLE;
      end else if (start) begin
        phase <= BIN;
        count <= 6'd0;
        freq <= slice_freq;
        step <= bin_step;
        bin_bits <= bin;
        aid_bits <= code_aid;
        elapsed <= start_count - reference_count;
        phase_sum <= {1'b0, offset} + {6'd0, hypothesis};
        words <= period[13:5];
      end else begin
        case (phase)
          // F = F_slice + k' B, one bit of the signed bin a cycle
          BIN: begin
            freq <= adder_sum[31:0];
            if (count == 6'd0) begin
              if (phase_sum >= {words, 5'd0}) begin
                phase_sum <= phase_sum - {words, 5'd0};
              end
            end
            count <= count + 6'd1;
            if (count == 6'd3) begin
              phase <= AID;
              count <= 6'd0;
              product <= 34'sd0;
            end
          end
          // F * CODE_AID
          AID: begin
            product <= $signed(adder_sum) >>> 1;
            aid_bits <= {1'b0, aid_bits[15:1]};
            scaled <= {adder_sum[0], scaled[47:1]};
            count <= count + 6'd1;
            if (count == 6'd15) begin
              phase <= DRIFT;
              count <= 6'd0;
              product <= 34'sd0;
              scaled <= {adder_sum[32:1], adder_sum[0], scaled[47:33]};
            end
          end
          // (E * F * CODE_AID) >>> 48, turning scaled once round
          DRIFT: begin
            product <= $signed(adder_sum) >>> 1;
            scaled <= {scaled[0], scaled[47:1]};
            count <= count + 6'd1;
            if (count == 6'd47) begin
              phase <= BASE;
            end
          end
          BASE: begin
            total <= adder_sum;
            phase <= ROUND;
          end
          ROUND: begin
            product <= $signed(adder_sum);
            phase <= SPLIT;
          end
          SPLIT: begin
            total <= adder_sum;
            remainder <= 9'd0;
            count <= 6'd0;
            phase <= MODULO;
          end
          // restoring remainder of total[33:5] by P / 32
          MODULO: begin
            remainder <= remainder_diff[9] ? remainder_shift[8:0] : remainder_diff[8:0];
            total <= {total[32:0], 1'b0};
            count <= count + 6'd1;
            if (count == 6'd28) begin
              phase <= IDLE;
              done <= 1'b1;
            end
          end
          default: phase <= IDLE;
        endcase
      end
    end
  end

endmodule
