// Unit bench of the front end and the sample FIFO against a direct CIC computation.
`timescale 1ns/1ps
module tb_frontend;

  logic clk = 1'b0;
  logic sample_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] trx_i = 4'd0;
  logic [3:0] trx_q = 4'd0;
  logic [4:0] trx_agc;
  logic fe_reset_req = 1'b0;
  logic fe_reset_ack;
  int errors = 0;

  always #4.3475 clk = ~clk;
  always #19.2305 sample_clk = ~sample_clk;

  // DUT
  logic gated_clk, gate_enable, fe_clear, push;
  logic [31:0] push_count;
  logic [3:0] push_i, push_q;
  logic smp_valid;
  logic [31:0] smp_count;
  logic [3:0] smp_i, smp_q;
  logic [4:0] agc_gray;
  logic [31:0] live_gray;

  clock_gate u_gate (.clk(sample_clk), .enable(gate_enable), .test_enable(1'b0), .gated_clk(gated_clk));

  frontend u_frontend (
    .sample_clk, .gated_clk, .rst_n, .trx_i, .trx_q, .trx_agc, .fe_enable(1'b1), .gate_enable,
    .fe_reset_req, .fe_reset_ack, .fe_clear, .agc_enable(1'b0), .agc_manual(5'd21), .agc_low(12'd400),
    .agc_high(12'd700), .agc_gray, .live_gray, .push, .push_count, .push_i, .push_q
  );

  sample_fifo u_fifo (
    .write_clk(gated_clk), .write_rst_n(rst_n), .write_clear(fe_clear), .push, .push_count, .push_i, .push_q,
    .read_clk(clk), .monitor_clk(clk), .read_rst_n(rst_n), .read_clear(fe_reset_req | fe_reset_ack),
    .smp_valid, .smp_count, .smp_i, .smp_q, .read_pending()
  );

  // RAW SAMPLE RECORD
  localparam int RAW = 40000;
  int raw_i [RAW];
  int raw_q [RAW];
  int raw_index = 0;

  always @(negedge sample_clk) begin
    trx_i <= 4'($urandom);
    trx_q <= 4'($urandom);
  end

  always @(posedge sample_clk) begin
    if (rst_n && raw_index < RAW) begin
      raw_i[raw_index] <= $signed(trx_i);
      raw_q[raw_index] <= $signed(trx_q);
      raw_index <= raw_index + 1;
    end
  end

  // LIVE COUNT COPY
  // The Gray copy must decode to the count n of the live counter in every cycle after the
  // first, in which the counter still holds its reset value of all ones and the copy 0.
  always @(posedge sample_clk) begin
    logic [31:0] binary;
    binary[31] = live_gray[31];
    for (int b = 30; b >= 0; b--) binary[b] = binary[b + 1] ^ live_gray[b];
    if (rst_n && u_frontend.live_count != '1 && binary !== u_frontend.live_count[35:4]) begin
      $display("FAIL live copy %h, count %h", binary, u_frontend.live_count[35:4]);
      errors++;
    end
  end

  // REFERENCE
  int taps [46];

  function automatic int expected_sample(input int n, input bit use_q);
    int sum;
    int rounded;
    sum = 0;
    for (int k = 0; k < 46; k++) begin
      sum += taps[k] * (use_q ? raw_q[16 * n + 15 - k] : raw_i[16 * n + 15 - k]);
    end
    rounded = (sum + 512) >>> 10;
    if (rounded > 7) rounded = 7;
    if (rounded < -8) rounded = -8;
    return rounded;
  endfunction

  int checked = 0;
  int last_count = -1;
  int reset_count = -1;
  int gap_seen = 0;

  always @(posedge clk) begin
    if (smp_valid) begin
      if (expected_sample(smp_count, 0) != $signed(smp_i) || expected_sample(smp_count, 1) != $signed(smp_q)) begin
        $display("FAIL sample %0d: %0d %0d, expected %0d %0d", smp_count, $signed(smp_i), $signed(smp_q),
                 expected_sample(smp_count, 0), expected_sample(smp_count, 1));
        errors++;
      end
      if (last_count >= 0 && int'(smp_count) != last_count + 1) begin
        if (reset_count < 0 || int'(smp_count) < reset_count + 3) begin
          $display("FAIL count %0d after %0d", smp_count, last_count);
          errors++;
        end else begin
          gap_seen = 1;
        end
      end
      last_count = smp_count;
      checked++;
    end
  end

  initial begin
    int b [16];
    int bb [31];
    for (int k = 0; k < 31; k++) bb[k] = 0;
    for (int k = 0; k < 46; k++) taps[k] = 0;
    for (int j = 0; j < 16; j++) for (int k = 0; k < 16; k++) bb[j + k] += 1;
    for (int j = 0; j < 31; j++) for (int k = 0; k < 16; k++) taps[j + k] += bb[j];

    #100;
    rst_n = 1'b1;
    if (trx_agc !== 5'd21 && trx_agc !== 5'd16) errors++;
    #400us;

    // front-end reset in mid-stream
    @(posedge clk) fe_reset_req <= 1'b1;
    @(posedge fe_reset_ack);
    reset_count = last_count;
    if (trx_agc !== 5'd16) begin
      $display("FAIL trx_agc not 16 during the clear");
      errors++;
    end
    @(posedge clk) fe_reset_req <= 1'b0;
    #400us;

    if (checked < 500 || !gap_seen) begin
      $display("FAIL too few samples (%0d) or no reset gap", checked);
      errors++;
    end
    if (trx_agc !== 5'd21) begin
      $display("FAIL manual gain not on trx_agc");
      errors++;
    end
    if (errors == 0) begin
      $display("1 passed, 0 failed: tb_frontend (%0d samples)", checked);
    end else begin
      $display("0 passed, 1 failed: tb_frontend (%0d errors)", errors);
      $error("tb_frontend failed");
    end
    $finish;
  end

endmodule
