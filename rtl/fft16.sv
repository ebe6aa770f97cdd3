// Streaming radix-4 by radix-4 FFT over the 16 partials of each phase.
module fft16 (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               job_start,
  input  logic               job_half,
  input  logic [5:0]         job_phases,

  output logic               part_rd_en,
  output logic               part_rd_half,
  output logic [8:0]         part_rd_addr,
  input  logic [31:0]        part_rd_data,

  output logic               bin_valid,
  output logic [3:0]         bin_index,
  output logic [5:0]         bin_phase,
  output logic               bin_last,
  output logic signed [20:0] bin_real,
  output logic signed [20:0] bin_imag
);

  // Each 4-point DFT is two radix-2 delay feedback stages, with delays S and 2S (S = 1
  // over a, S = 4 over b). Inputs enter in the order 0, 2, 1, 3, which the read sequence
  // gives for a and b alike, so the outputs leave in natural order. A stage fills its
  // line during the first half of each block and adds and subtracts in the second half,
  // sending the sums on at once and the differences one block later.

  // READ SEQUENCE
  logic [5:0] phases;
  logic [3:0] read_position;                   // slots of b and a, each in the order 0, 2, 1, 3
  logic [5:0] read_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_rd_en <= 1'b0;
      part_rd_half <= 1'b0;
      phases <= 6'd0;
      read_position <= 4'd0;
      read_phase <= 6'd0;
    end else if (job_start) begin
      part_rd_en <= 1'b1;
      part_rd_half <= job_half;
      phases <= job_phases;
      read_position <= 4'd0;
      read_phase <= 6'd0;
    end else if (part_rd_en) begin
      read_position <= read_position + 4'd1;
      if (read_position == 4'd15) begin
        read_phase <= read_phase + 6'd1;
        if (read_phase == phases - 6'd1) begin
          part_rd_en <= 1'b0;
        end
      end
    end
  end

  // partial j = 4a + b
  assign part_rd_addr = {read_position[0], read_position[1], read_position[2], read_position[3], read_phase[4:0]};

  // STREAM TIMING
  // Bit n is the read request delayed by n + 1 cycles.
  logic [22:0] stream;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream <= '0;
    end else begin
      stream <= {stream[21:0], part_rd_en};
    end
  end

  logic       running;
  logic       input_valid;
  logic       input_position;
  logic [1:0] first_pair_position;
  logic [3:0] y_position;
  logic [2:0] last_in_position;
  logic [3:0] last_pair_position;
  logic [3:0] bin_position;

  // datapath registers hold between jobs
  assign running = part_rd_en || stream != '0;
  assign input_valid = stream[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_position <= 1'b0;
      first_pair_position <= 2'd0;
      y_position <= 4'd0;
      last_in_position <= 3'd0;
      last_pair_position <= 4'd0;
      bin_position <= 4'd0;
    end else begin
      input_position <= input_valid && !input_position;
      first_pair_position <= stream[3] ? first_pair_position + 2'd1 : 2'd0;
      y_position <= stream[6] ? y_position + 4'd1 : 4'd0;
      last_in_position <= stream[9] ? last_in_position + 3'd1 : 3'd0;
      last_pair_position <= stream[14] ? last_pair_position + 4'd1 : 4'd0;
      bin_position <= stream[22] ? bin_position + 4'd1 : 4'd0;
    end
  end

  // FIRST STAGE, RADIX-2 OVER a, DELAY 1
  logic signed [16:0] x_real;
  logic signed [16:0] x_imag;
  logic signed [16:0] first_line_real;
  logic signed [16:0] first_line_imag;
  logic signed [16:0] first_real;
  logic signed [16:0] first_imag;

  assign x_real = 17'($signed(part_rd_data[31:16]));
  assign x_imag = 17'($signed(part_rd_data[15:0]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_line_real <= '0;
      first_line_imag <= '0;
      first_real <= '0;
      first_imag <= '0;
    end else if (running && input_position) begin
      first_real <= first_line_real + x_real;
      first_imag <= first_line_imag + x_imag;
      first_line_real <= first_line_real - x_real;
      first_line_imag <= first_line_imag - x_imag;
    end else if (running) begin
      first_real <= first_line_real;
      first_imag <= first_line_imag;
      first_line_real <= x_real;
      first_line_imag <= x_imag;
    end
  end

  // FIRST STAGE, RADIX-2 OVER a, DELAY 2
  // The second pair takes its lower input times -j.
  logic signed [17:0] pair_real;
  logic signed [17:0] pair_imag;
  logic signed [17:0] second_line_real [2];
  logic signed [17:0] second_line_imag [2];
  logic signed [17:0] y_real;
  logic signed [17:0] y_imag;

  assign pair_real = first_pair_position[0] ? 18'(first_imag) : 18'(first_real);
  assign pair_imag = first_pair_position[0] ? -18'(first_real) : 18'(first_imag);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_line_real[0] <= '0;
      second_line_imag[0] <= '0;
      second_line_real[1] <= '0;
      second_line_imag[1] <= '0;
      y_real <= '0;
      y_imag <= '0;
    end else if (running) begin
      second_line_real[1] <= second_line_real[0];
      second_line_imag[1] <= second_line_imag[0];
      if (first_pair_position[1]) begin
        y_real <= second_line_real[1] + pair_real;
        y_imag <= second_line_imag[1] + pair_imag;
        second_line_real[0] <= second_line_real[1] - pair_real;
        second_line_imag[0] <= second_line_imag[1] - pair_imag;
      end else begin
        y_real <= second_line_real[1];
        y_imag <= second_line_imag[1];
        second_line_real[0] <= 18'(first_real);
        second_line_imag[0] <= 18'(first_imag);
      end
    end
  end

  // TWIDDLE, EXPONENT b k1
  // Each part of Z is (P + Q + 8192) >>> 14 with P = M C and Q = N W3, and either term
  // may enter negated. C is W1, W2 or 2^14, the last for e = 0 and e = 4, and the three
  // share one multiplier whose shifted rows are chosen by the scale.
  localparam logic [1:0] SCALE_W1 = 2'd0;      // 15137, round(16384 cos(pi/8))
  localparam logic [1:0] SCALE_W2 = 2'd1;      // 11585, round(16384 cos(pi/4))
  localparam logic [1:0] SCALE_ONE = 2'd2;     // 16384
  localparam int W3 = 6270;                    // round(16384 sin(pi/8))

  // rows arrive as b = 0, 2, 1, 3
  logic [3:0] exponent;

  always_comb begin
    case (y_position[3:2])
      2'd0: exponent = 4'd0;
      2'd1: exponent = {1'b0, y_position[1:0], 1'b0};
      2'd2: exponent = {2'b00, y_position[1:0]};
      default: exponent = {2'b00, y_position[1:0]} + {1'b0, y_position[1:0], 1'b0};
    endcase
  end

  // operand selection
  logic signed [18:0] y_sum;
  logic signed [18:0] y_diff;
  logic signed [18:0] y_real_wide;
  logic signed [18:0] y_imag_wide;

  assign y_sum = 19'(y_real) + 19'(y_imag);
  assign y_diff = 19'(y_imag) - 19'(y_real);
  assign y_real_wide = 19'(y_real);
  assign y_imag_wide = 19'(y_imag);

  logic signed [18:0] select_real_first;
  logic signed [18:0] select_real_second;
  logic signed [18:0] select_imag_first;
  logic signed [18:0] select_imag_second;
  logic [1:0]         select_real_scale;
  logic [1:0]         select_imag_scale;
  logic [3:0]         select_negate;           // real first, real second, imag first, imag second

  always_comb begin
    select_real_first = y_real_wide;
    select_real_second = '0;
    select_imag_first = y_imag_wide;
    select_imag_second = '0;
    select_real_scale = SCALE_ONE;
    select_imag_scale = SCALE_ONE;
    select_negate = 4'b0000;
    case (exponent)
      4'd1: begin
        select_real_scale = SCALE_W1;
        select_imag_scale = SCALE_W1;
        select_real_second = y_imag_wide;
        select_imag_second = y_real_wide;
        select_negate = 4'b0001;
      end
      4'd2: begin
        select_real_first = y_sum;
        select_imag_first = y_diff;
        select_real_scale = SCALE_W2;
        select_imag_scale = SCALE_W2;
      end
      4'd3: begin
        select_real_first = y_imag_wide;
        select_real_second = y_real_wide;
        select_imag_first = y_real_wide;
        select_imag_second = y_imag_wide;
        select_real_scale = SCALE_W1;
        select_imag_scale = SCALE_W1;
        select_negate = 4'b0010;
      end
      4'd4: begin
        select_real_first = y_imag_wide;
        select_imag_first = y_real_wide;
        select_negate = 4'b0010;
      end
      4'd6: begin
        select_real_first = y_diff;
        select_imag_first = y_sum;
        select_real_scale = SCALE_W2;
        select_imag_scale = SCALE_W2;
        select_negate = 4'b0010;
      end
      4'd9: begin
        select_real_second = y_imag_wide;
        select_imag_first = y_imag_wide;
        select_imag_second = y_real_wide;
        select_real_scale = SCALE_W1;
        select_imag_scale = SCALE_W1;
        select_negate = 4'b1110;
      end
      default: begin
      end
    endcase
  end

  logic signed [18:0] prep_real_first;
  logic signed [18:0] prep_real_second;
  logic signed [18:0] prep_imag_first;
  logic signed [18:0] prep_imag_second;
  logic [1:0]         prep_real_scale;
  logic [1:0]         prep_imag_scale;
  logic [3:0]         prep_exponent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_real_first <= '0;
      prep_real_second <= '0;
      prep_imag_first <= '0;
      prep_imag_second <= '0;
      prep_real_scale <= SCALE_ONE;
      prep_imag_scale <= SCALE_ONE;
      prep_exponent <= 4'd0;
    end else if (running) begin
      prep_real_first <= select_real_first ^ {19{select_negate[3]}};
      prep_real_second <= select_real_second ^ {19{select_negate[2]}};
      prep_imag_first <= select_imag_first ^ {19{select_negate[1]}};
      prep_imag_second <= select_imag_second ^ {19{select_negate[0]}};
      prep_real_scale <= select_real_scale;
      prep_imag_scale <= select_imag_scale;
      prep_exponent <= exponent;
    end
  end

  // products
  // W1 = 2^14 - 2^10 - 2^8 + 2^5 + 1 and W2 = 2^14 - 2^12 - 2^9 - 2^7 - 2^6 + 1. An
  // inverted row stands for its negative less one, and the correction adds the ones back.
  function automatic logic signed [33:0] scaled(input logic signed [18:0] operand, input logic [1:0] scale);
    logic signed [33:0] m;
    logic signed [33:0] row1;
    logic signed [33:0] row2;
    logic signed [33:0] row3;
    logic signed [33:0] row4;
    logic signed [33:0] row5;
    logic signed [33:0] correction;
    m = 34'(operand);
    row1 = m;
    row2 = '0;
    row3 = '0;
    row4 = '0;
    row5 = '0;
    correction = '0;
    case (scale)
      SCALE_W1: begin
        row2 = ~(m <<< 10);
        row3 = ~(m <<< 8);
        row4 = m <<< 5;
        correction = 34'sd2;
      end
      SCALE_W2: begin
        row2 = ~(m <<< 12);
        row3 = ~(m <<< 9);
        row4 = ~(m <<< 7);
        row5 = ~(m <<< 6);
        correction = 34'sd4;
      end
      default: begin
        row1 = '0;
      end
    endcase
    return (m <<< 14) + row1 + row2 + row3 + row4 + row5 + correction;
  endfunction

  logic signed [33:0] product_real_first;
  logic signed [33:0] product_real_second;
  logic signed [33:0] product_imag_first;
  logic signed [33:0] product_imag_second;
  logic [3:0]         product_exponent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_real_first <= '0;
      product_real_second <= '0;
      product_imag_first <= '0;
      product_imag_second <= '0;
      product_exponent <= 4'd0;
    end else if (running) begin
      product_real_first <= scaled(prep_real_first, prep_real_scale);
      product_real_second <= 34'(prep_real_second) * 34'(W3);
      product_imag_first <= scaled(prep_imag_first, prep_imag_scale);
      product_imag_second <= 34'(prep_imag_second) * 34'(W3);
      product_exponent <= prep_exponent;
    end
  end

  // rounding
  // A negated term enters as the product of its inverted operand, which is the negative
  // product less the constant, so the rounding constant takes the constant back.
  logic signed [33:0] rounded_real;
  logic signed [33:0] rounded_imag;
  logic [15:0]        round_real;
  logic [15:0]        round_imag;

  always_comb begin
    round_real = 16'd8192;
    round_imag = 16'd8192;
    case (product_exponent)
      4'd1: round_imag = 16'd8192 + 16'(W3);
      4'd3: round_imag = 16'd8192 + 16'd15137;
      4'd4: round_imag = 16'd8192 + 16'd16384;
      4'd6: round_imag = 16'd8192 + 16'd11585;
      4'd9: begin
        round_real = 16'd8192 + 16'd15137 + 16'(W3);
        round_imag = 16'd8192 + 16'd15137;
      end
      default: begin
      end
    endcase
  end

  assign rounded_real = product_real_first + product_real_second + 34'(round_real);
  assign rounded_imag = product_imag_first + product_imag_second + 34'(round_imag);

  logic signed [18:0] z_real;
  logic signed [18:0] z_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_real <= '0;
      z_imag <= '0;
    end else if (running) begin
      z_real <= rounded_real[32:14];
      z_imag <= rounded_imag[32:14];
    end
  end

  // LAST STAGE, RADIX-2 OVER b, DELAY 4
  logic signed [19:0] third_line_real [4];
  logic signed [19:0] third_line_imag [4];
  logic signed [19:0] third_real;
  logic signed [19:0] third_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        third_line_real[s] <= '0;
        third_line_imag[s] <= '0;
      end
      third_real <= '0;
      third_imag <= '0;
    end else if (running) begin
      for (int s = 1; s < 4; s++) begin
        third_line_real[s] <= third_line_real[s - 1];
        third_line_imag[s] <= third_line_imag[s - 1];
      end
      if (last_in_position[2]) begin
        third_real <= third_line_real[3] + 20'(z_real);
        third_imag <= third_line_imag[3] + 20'(z_imag);
        third_line_real[0] <= third_line_real[3] - 20'(z_real);
        third_line_imag[0] <= third_line_imag[3] - 20'(z_imag);
      end else begin
        third_real <= third_line_real[3];
        third_imag <= third_line_imag[3];
        third_line_real[0] <= 20'(z_real);
        third_line_imag[0] <= 20'(z_imag);
      end
    end
  end

  // LAST STAGE, RADIX-2 OVER b, DELAY 8
  logic signed [20:0] last_pair_real;
  logic signed [20:0] last_pair_imag;
  logic signed [20:0] fourth_line_real [8];
  logic signed [20:0] fourth_line_imag [8];

  assign last_pair_real = last_pair_position[2] ? 21'(third_imag) : 21'(third_real);
  assign last_pair_imag = last_pair_position[2] ? -21'(third_real) : 21'(third_imag);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 8; s++) begin
        fourth_line_real[s] <= '0;
        fourth_line_imag[s] <= '0;
      end
      bin_real <= '0;
      bin_imag <= '0;
    end else if (running) begin
      for (int s = 1; s < 8; s++) begin
        fourth_line_real[s] <= fourth_line_real[s - 1];
        fourth_line_imag[s] <= fourth_line_imag[s - 1];
      end
      if (last_pair_position[3]) begin
        bin_real <= fourth_line_real[7] + last_pair_real;
        bin_imag <= fourth_line_imag[7] + last_pair_imag;
        fourth_line_real[0] <= fourth_line_real[7] - last_pair_real;
        fourth_line_imag[0] <= fourth_line_imag[7] - last_pair_imag;
      end else begin
        bin_real <= fourth_line_real[7];
        bin_imag <= fourth_line_imag[7];
        fourth_line_real[0] <= 21'(third_real);
        fourth_line_imag[0] <= 21'(third_imag);
      end
    end
  end

  // OUTPUT TAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      bin_index <= 4'd0;
      bin_phase <= 6'd0;
      bin_last <= 1'b0;
    end else begin
      bin_valid <= stream[22];
      bin_index <= bin_position;
      bin_last <= stream[22] && bin_position == 4'd15 && bin_phase == phases - 6'd1;
      if (bin_valid && bin_index == 4'd15) begin
        bin_phase <= bin_last ? 6'd0 : bin_phase + 6'd1;
      end
    end
  end

endmodule
