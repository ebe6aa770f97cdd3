// Squared magnitude, scaling and saturating read-modify-write of the accumulation memories.
module power_accum (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               job_start,
  input  logic               job_slice,
  input  logic [8:0]         job_base,
  input  logic               job_first,
  input  logic               job_last,
  input  logic [5:0]         cfg_power_shift,
  output logic               job_busy,
  output logic               job_done,
  output logic               sat_event,

  input  logic               bin_valid,
  input  logic [3:0]         bin_index,
  input  logic [5:0]         bin_phase,
  input  logic               bin_last,
  input  logic signed [20:0] bin_real,
  input  logic signed [20:0] bin_imag,

  output logic [3:0]         acc_men,
  output logic [3:0]         acc_wen,
  output logic [3:0]         acc_ren,
  output logic [35:0]        acc_addr_flat,
  output logic [63:0]        acc_din,
  input  logic [255:0]       acc_dout_flat,

  input  logic               acc_rd_req,
  input  logic [11:0]        acc_rd_addr,
  output logic               acc_rd_ack,
  output logic [31:0]        acc_rd_data,

  output logic               sort_valid,
  output logic [15:0]        sort_value,
  output logic [12:0]        sort_hyp
);

  // JOB SETTINGS
  logic       slice;
  logic [8:0] base;
  logic       first;
  logic       last;
  logic [5:0] shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice <= 1'b0;
      base <= 9'd0;
      first <= 1'b0;
      last <= 1'b0;
      shift <= 6'd0;
    end else if (job_start) begin
      slice <= job_slice;
      base <= job_base;
      first <= job_first;
      last <= job_last;
      shift <= cfg_power_shift;
    end
  end

  // SQUARES, FIRST HALF
  // X = H 2^10 + L with H signed and L unsigned, so X^2 = H^2 2^20 + H L 2^11 + L^2.
  logic signed [10:0] real_high;
  logic signed [10:0] imag_high;
  logic [9:0]         real_low;
  logic [9:0]         imag_low;
  logic [8:0]         bin_hyp;

  assign real_high = bin_real[20:10];
  assign imag_high = bin_imag[20:10];
  assign real_low = bin_real[9:0];
  assign imag_low = bin_imag[9:0];
  assign bin_hyp = base + 9'(bin_phase);

  logic [20:0]        real_high_square;
  logic signed [20:0] real_cross;
  logic [19:0]        real_low_square;
  logic [20:0]        imag_high_square;
  logic signed [20:0] imag_cross;
  logic [19:0]        imag_low_square;
  logic               square_valid;
  logic [3:0]         square_index;
  logic [8:0]         square_hyp;
  logic               square_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      real_high_square <= '0;
      real_cross <= '0;
      real_low_square <= '0;
      imag_high_square <= '0;
      imag_cross <= '0;
      imag_low_square <= '0;
      square_valid <= 1'b0;
      square_index <= 4'd0;
      square_hyp <= 9'd0;
      square_last <= 1'b0;
    end else begin
      if (bin_valid) begin
        real_high_square <= 21'(22'(real_high) * 22'(real_high));
        real_cross <= 21'(real_high) * $signed({11'd0, real_low});
        real_low_square <= real_low * real_low;
        imag_high_square <= 21'(22'(imag_high) * 22'(imag_high));
        imag_cross <= 21'(imag_high) * $signed({11'd0, imag_low});
        imag_low_square <= imag_low * imag_low;
      end
      square_valid <= bin_valid;
      square_index <= bin_index;
      square_hyp <= bin_hyp;
      square_last <= bin_valid && bin_last;
    end
  end

  // SQUARES, SECOND HALF, AND POWER
  logic [41:0] power;
  logic        power_valid;
  logic [3:0]  power_index;
  logic [8:0]  power_hyp;
  logic        power_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= '0;
      power_valid <= 1'b0;
      power_index <= 4'd0;
      power_hyp <= 9'd0;
      power_last <= 1'b0;
    end else begin
      if (square_valid) begin
        power <= (42'(real_high_square) << 20) + (42'(real_cross) <<< 11) + 42'(real_low_square)
               + (42'(imag_high_square) << 20) + (42'(imag_cross) <<< 11) + 42'(imag_low_square);
      end
      power_valid <= square_valid;
      power_index <= square_index;
      power_hyp <= square_hyp;
      power_last <= square_last;
    end
  end

  // SCALING
  logic [41:0] shifted;
  logic        scale_clip;

  assign shifted = power >> shift;
  assign scale_clip = |shifted[41:16];

  logic [15:0] value;
  logic [15:0] value_delay [3];
  logic        value_valid;
  logic [3:0]  value_index;
  logic [8:0]  value_hyp;
  logic        value_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= 16'd0;
      for (int d = 0; d < 3; d++) begin
        value_delay[d] <= 16'd0;
      end
      value_valid <= 1'b0;
      value_index <= 4'd0;
      value_hyp <= 9'd0;
      value_last <= 1'b0;
    end else begin
      if (power_valid) begin
        value <= scale_clip ? 16'hFFFF : shifted[15:0];
        value_delay[0] <= value;
        value_delay[1] <= value_delay[0];
        value_delay[2] <= value_delay[1];
      end
      value_valid <= power_valid;
      value_index <= power_index;
      value_hyp <= power_hyp;
      value_last <= power_last;
    end
  end

  // READ-MODIFY-WRITE
  // Bins 4m..4m+3 form the word of u_acc[m]. Its read is requested in the cycle after
  // the last bin leaves the FFT, so the old word arrives together with the value of that
  // bin. The sum is written in the next cycle, and every bin is written within seven
  // cycles of leaving the FFT. A phase touches each word once, so no two updates of a
  // word overlap.
  logic [1:0]  read_macro;
  logic        job_read;
  logic [1:0]  write_macro;
  logic        word_complete;
  logic        job_write;

  assign read_macro = bin_index[3:2];
  assign job_read = bin_valid && bin_index[1:0] == 2'd3 && !bin_hyp[8] && !first;
  assign write_macro = value_index[3:2];
  assign word_complete = value_valid && value_index[1:0] == 2'd3;
  assign job_write = word_complete && !value_hyp[8];

  logic [63:0] old_word;
  logic [15:0] old_bin [4];
  logic [15:0] new_value [4];
  logic [15:0] word_value [4];
  logic [3:0]  add_clip;

  assign old_word = acc_dout_flat[64 * write_macro +: 64];
  assign word_value[0] = value_delay[2];
  assign word_value[1] = value_delay[1];
  assign word_value[2] = value_delay[0];
  assign word_value[3] = value;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic [16:0] total;
      old_bin[l] = old_word[16 * l +: 16];
      total = 17'(old_bin[l]) + 17'(word_value[l]);
      add_clip[l] = !first && total[16];
      if (first) begin
        new_value[l] = word_value[l];
      end else if (total[16]) begin
        new_value[l] = 16'hFFFF;
      end else begin
        new_value[l] = total[15:0];
      end
    end
  end

  // SATURATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_event <= 1'b0;
    end else begin
      sat_event <= (power_valid && !power_hyp[8] && scale_clip) || (job_write && |add_clip);
    end
  end

  // HOST WINDOW
  logic [1:0] host_macro;
  logic       host_pending;
  logic       host_issue;
  logic [1:0] host_wait;
  logic       host_half;
  logic [1:0] host_read_macro;

  assign host_macro = acc_rd_addr[11:10];
  assign host_pending = acc_rd_req && !acc_rd_ack && host_wait == 2'd0;
  assign host_issue = host_pending
                   && !(job_read && read_macro == host_macro)
                   && !(job_write && write_macro == host_macro);

  // host_wait counts 3, 2, 1 from the request cycle, and the data is taken at 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_wait <= 2'd0;
      host_half <= 1'b0;
      host_read_macro <= 2'd0;
      acc_rd_ack <= 1'b0;
      acc_rd_data <= 32'd0;
    end else begin
      acc_rd_ack <= 1'b0;
      if (host_issue) begin
        host_wait <= 2'd3;
        host_half <= acc_rd_addr[0];
        host_read_macro <= host_macro;
      end else if (host_wait != 2'd0) begin
        host_wait <= host_wait - 2'd1;
      end
      if (host_wait == 2'd1) begin
        acc_rd_ack <= 1'b1;
        acc_rd_data <= acc_dout_flat[64 * host_read_macro + 32 * host_half +: 32];
      end
    end
  end

  // MEMORY PORTS
  logic [8:0] job_address;
  logic [8:0] read_address;

  assign job_address = {slice, value_hyp[7:0]};
  assign read_address = {slice, bin_hyp[7:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_men <= 4'd0;
      acc_wen <= 4'd0;
      acc_ren <= 4'd0;
      acc_addr_flat <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        logic read_here;
        logic write_here;
        logic host_here;
        read_here = job_read && read_macro == 2'(m);
        write_here = job_write && write_macro == 2'(m);
        host_here = host_issue && host_macro == 2'(m);
        acc_men[m] <= read_here || write_here || host_here;
        acc_wen[m] <= write_here;
        acc_ren[m] <= read_here || host_here;
        if (write_here) begin
          acc_addr_flat[9 * m +: 9] <= job_address;
        end else if (read_here) begin
          acc_addr_flat[9 * m +: 9] <= read_address;
        end else if (host_here) begin
          acc_addr_flat[9 * m +: 9] <= acc_rd_addr[9:1];
        end
      end
    end
  end

  // WRITE DATA AND SORT FEED
  // The write word is also the feed register. It is written in its first cycle and then
  // shifts one bin a cycle into the sorter.
  logic [2:0] feed_count;                      // bins still to feed, this one included
  logic [1:0] feed_macro;
  logic [1:0] feed_bin;
  logic [7:0] feed_hyp;
  logic [2:0] done_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_din <= 64'd0;
      feed_count <= 3'd0;
      feed_macro <= 2'd0;
      feed_bin <= 2'd0;
      feed_hyp <= 8'd0;
    end else if (job_write) begin
      acc_din <= {new_value[3], new_value[2], new_value[1], new_value[0]};
      feed_count <= last ? 3'd4 : 3'd0;
      feed_macro <= write_macro;
      feed_bin <= 2'd0;
      feed_hyp <= value_hyp[7:0];
    end else if (feed_count != 3'd0) begin
      acc_din <= {16'd0, acc_din[63:16]};
      feed_count <= feed_count - 3'd1;
      feed_bin <= feed_bin + 2'd1;
    end
  end

  assign sort_valid = feed_count != 3'd0;
  assign sort_value = acc_din[15:0];
  assign sort_hyp = {slice, feed_macro, feed_bin, feed_hyp};

  // JOB STATUS
  // The job ends three cycles after the write of its last word, when the last value of
  // that word has gone to the sorter, whether or not the word was written or sorted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_busy <= 1'b0;
      job_done <= 1'b0;
      done_delay <= 3'd0;
    end else begin
      done_delay <= {done_delay[1:0], word_complete && value_last};
      job_done <= done_delay[2];
      if (job_start) begin
        job_busy <= 1'b1;
      end else if (job_done) begin
        job_busy <= 1'b0;
      end
    end
  end

endmodule
