// Unit bench of the front-end AGC windows, limits, saturation and manual gain.
`timescale 1ns/1ps
module tb_agc;

  logic sample_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] trx_i = 4'd0;
  logic [3:0] trx_q = 4'd0;
  logic [4:0] trx_agc;
  logic agc_enable = 1'b0;
  logic [4:0] agc_manual = 5'd21;
  logic [11:0] agc_low = 12'd400;
  logic [11:0] agc_high = 12'd700;
  int errors = 0;

  always #19.2305 sample_clk = ~sample_clk;

  // DUT
  logic gated_clk, gate_enable, fe_clear, fe_reset_ack, push;
  logic [31:0] push_count;
  logic [3:0] push_i, push_q;
  logic [4:0] agc_gray;
  logic [31:0] live_gray;

  clock_gate u_gate (.clk(sample_clk), .enable(gate_enable), .test_enable(1'b0), .gated_clk(gated_clk));

  frontend u_frontend (
    .sample_clk, .gated_clk, .rst_n, .trx_i, .trx_q, .trx_agc, .fe_enable(1'b1), .gate_enable,
    .fe_reset_req(1'b0), .fe_reset_ack, .fe_clear, .agc_enable, .agc_manual, .agc_low, .agc_high,
    .agc_gray, .live_gray, .push, .push_count, .push_i, .push_q
  );

  // READBACK COPY
  // The Gray copy must decode to trx_agc in every cycle.
  always @(posedge sample_clk) begin
    logic [4:0] binary;
    binary[4] = agc_gray[4];
    for (int b = 3; b >= 0; b--) binary[b] = binary[b + 1] ^ agc_gray[b];
    if (rst_n && (binary ^ 5'd16) !== trx_agc) begin
      $display("FAIL readback copy %0d, trx_agc %0d at %t", binary ^ 5'd16, trx_agc, $time);
      errors++;
    end
  end

  // WINDOW MODEL
  // Counts the pushed samples of magnitude 4 or more. At the negative edge inside push n,
  // trx_agc still shows the gain after n - 1 pushes; the step of push 1024k shows at push
  // 1024k + 1.
  int pushes = 0;
  int large_count = 0;
  int model_gain = 16;
  bit counting = 1'b0;
  int steps = 0;

  function automatic bit is_large(input logic [3:0] value);
    return $signed(value) >= 4 || $signed(value) <= -4;
  endfunction

  always @(negedge sample_clk) begin
    if (push && counting) begin
      if (trx_agc !== 5'(model_gain)) begin
        $display("FAIL gain %0d at push %0d of the window, expected %0d", trx_agc, pushes % 1024, model_gain);
        errors++;
      end
      pushes++;
      large_count += int'(is_large(push_i)) + int'(is_large(push_q));
      if (pushes % 1024 == 0) begin
        if (large_count > agc_high && model_gain > 0) begin
          model_gain--;
          steps++;
        end else if (large_count < agc_low && model_gain < 31) begin
          model_gain++;
          steps++;
        end
        large_count = 0;
      end
    end
  end

  // Enables the AGC just after a push, so that counting starts with the next one.
  task automatic start_agc(input int windows);
    @(negedge sample_clk iff push);
    model_gain = trx_agc;
    pushes = 0;
    large_count = 0;
    agc_enable = 1'b1;
    @(posedge sample_clk);
    counting = 1'b1;
    @(negedge sample_clk iff push);
    repeat (1024 * windows) @(negedge sample_clk iff push);
  endtask

  task automatic stop_agc(input logic [4:0] manual);
    counting = 1'b0;
    agc_enable = 1'b0;
    agc_manual = manual;
    repeat (128) @(posedge sample_clk);
    if (trx_agc !== manual) begin
      $display("FAIL manual gain %0d on trx_agc, expected %0d", trx_agc, manual);
      errors++;
    end
  endtask

  task automatic expect_gain(input int value, input string what);
    if (model_gain != value) begin
      $display("FAIL %s: model gain %0d, expected %0d", what, model_gain, value);
      errors++;
    end
  endtask

  initial begin
    #100ns;
    rst_n = 1'b1;
    @(posedge sample_clk);
    if (trx_agc !== 5'd16) begin
      $display("FAIL trx_agc %0d after reset", trx_agc);
      errors++;
    end
    repeat (200) @(posedge sample_clk);
    if (trx_agc !== 5'd21) begin
      $display("FAIL manual gain 21 not on trx_agc");
      errors++;
    end

    // full-scale input: down by one a window, then held at 0
    trx_i = 4'd7;
    trx_q = 4'h9;
    stop_agc(5'd1);
    start_agc(3);
    expect_gain(0, "saturation at 0");

    // silence: up by one a window, then held at 31
    trx_i = 4'd0;
    trx_q = 4'd0;
    stop_agc(5'd30);
    start_agc(3);
    expect_gain(31, "saturation at 31");

    // 1,024 large_count values a window against limits at and next to that count
    trx_i = 4'd7;
    stop_agc(5'd16);
    agc_low = 12'd1024;
    agc_high = 12'd1024;
    start_agc(2);
    expect_gain(16, "count equal to both limits");
    stop_agc(5'd16);
    agc_high = 12'd1023;
    start_agc(2);
    expect_gain(14, "count above AGC_HIGH");
    stop_agc(5'd16);
    agc_low = 12'd1025;
    agc_high = 12'd2048;
    start_agc(2);
    expect_gain(18, "count below AGC_LOW");

    // a manual change while disabled reaches trx_agc
    stop_agc(5'd7);
    stop_agc(5'd24);

    if (steps != 6) begin
      $display("FAIL %0d steps, expected 6", steps);
      errors++;
    end
    if (errors == 0) begin
      $display("1 passed, 0 failed: tb_agc (%0d steps)", steps);
    end else begin
      $display("0 passed, 1 failed: tb_agc (%0d errors)", errors);
      $error("tb_agc failed");
    end
    $finish;
  end

  initial begin
    #12ms;
    $error("tb_agc watchdog");
    $finish;
  end

endmodule
