// Unit bench of the TAP and the memory BIST on the kit's behavioural macros.
`timescale 1ns/1ps
module tb_jtag_mbist;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b0;
  logic tdo;
  logic tdo_en;
  int errors = 0;
  bit inject_fault;

  always #4.3475 clk = ~clk;

  // DUT
  logic bist_start_req, bist_start_ack, bist_done, bist_active, ev_bist_done, gate_enable;
  logic [10:0] bist_fail, bist_en, bist_men;
  logic bist_wen, bist_ren, bist_data;
  logic [8:0] bist_addr;
  logic [63:0] dout [11];
  logic mbist_clk;

  jtag_tap u_tap (.tck, .tms, .tdi, .trst_n, .tdo, .tdo_en, .bist_start_req, .bist_start_ack, .bist_done, .bist_fail);

  clock_gate u_gate (.clk, .enable(gate_enable), .test_enable(1'b0), .gated_clk(mbist_clk));

  mbist u_mbist (
    .clk, .march_clk(mbist_clk), .rst_n, .start_req(bist_start_req), .start_ack(bist_start_ack),
    .done(bist_done), .fail(bist_fail), .bist_active, .ev_bist_done, .gate_enable,
    .bist_en, .bist_men, .bist_wen, .bist_ren, .bist_addr, .bist_data,
    .snap_dout_flat({dout[3], dout[2], dout[1], dout[0]}), .code_dout(dout[4][31:0]),
    .part_dout_flat({dout[6][31:0], dout[5][31:0]}),
    .acc_dout_flat({dout[10], dout[9], dout[8], dout[7]})
  );

  for (genvar m = 0; m < 11; m++) begin : g_macro
    logic [63:0] raw;
    if (m == 4) begin : g_code
      sram_256x32 u_sram (.clk, .shift_hold(1'b0), .men(1'b0), .wen(1'b0), .ren(1'b0), .addr(8'd0), .din(32'd0), .dout(raw[31:0]),
                          .bist_en(bist_en[m]), .bist_men(bist_men[m]), .bist_wen, .bist_ren,
                          .bist_addr(bist_addr[7:0]), .bist_din({32{bist_data}}));
      assign raw[63:32] = 32'd0;
    end else if (m == 5 || m == 6) begin : g_part
      sram_512x32 u_sram (.clk, .shift_hold(1'b0), .men(1'b0), .wen(1'b0), .ren(1'b0), .addr(9'd0), .din(32'd0), .dout(raw[31:0]),
                          .bist_en(bist_en[m]), .bist_men(bist_men[m]), .bist_wen, .bist_ren,
                          .bist_addr, .bist_din({32{bist_data}}));
      assign raw[63:32] = 32'd0;
    end else begin : g_wide
      sram_512x64 u_sram (.clk, .shift_hold(1'b0), .men(1'b0), .wen(1'b0), .ren(1'b0), .addr(9'd0), .din(64'd0), .dout(raw),
                          .bist_en(bist_en[m]), .bist_men(bist_men[m]), .bist_wen, .bist_ren,
                          .bist_addr, .bist_din({64{bist_data}}));
    end
    // one stuck bit on u_acc2 when asked
    assign dout[m] = (m == 9 && inject_fault) ? (raw | 64'h0000_0100_0000_0000) : raw;

    // GUARD CHECK: no BIST access in the cycle before or after a select change
    logic en_previous = 1'b0;
    logic men_previous = 1'b0;
    logic changed_previous = 1'b0;
    always @(posedge clk) begin
      if ((bist_en[m] != en_previous) && (bist_men[m] || men_previous)) begin
        $display("FAIL guard before/at select change on macro %0d at %t", m, $time);
        errors++;
      end
      if (changed_previous && bist_men[m]) begin
        $display("FAIL guard after select change on macro %0d at %t", m, $time);
        errors++;
      end
      changed_previous <= (bist_en[m] != en_previous);
      en_previous <= bist_en[m];
      men_previous <= bist_men[m];
    end
  end

  // TAP DRIVER AT 10 MHZ
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #50;
    tdo_value = tdo;
    tck = 1'b1;
    #50;
    tck = 1'b0;
  endtask

  task automatic tap_reset_to_idle();
    logic unused;
    for (int k = 0; k < 5; k++) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // from Run-Test/Idle, shift width bits, back to Run-Test/Idle
  task automatic tap_shift(input bit instruction, input int width, input logic [31:0] value,
                           output logic [31:0] captured);
    logic bit_out;
    logic unused;
    captured = 32'd0;
    tap_step(1'b1, 1'b0, unused);
    if (instruction) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int b = 0; b < width; b++) begin
      tap_step(b == width - 1, value[b], bit_out);
      captured[b] = bit_out;
      if (!tdo_en) begin
        $display("FAIL tdo_en low during shift");
        errors++;
      end
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (tdo_en) begin
      $display("FAIL tdo_en high outside shift");
      errors++;
    end
  endtask

  task automatic check(input logic [31:0] got, input logic [31:0] want, input string what);
    if (got !== want) begin
      $display("FAIL %s: %h, expected %h", what, got, want);
      errors++;
    end
  endtask

  task automatic run_bist(input logic [10:0] pass_expected, input string what);
    logic [31:0] captured;
    int polls;
    tap_shift(1'b1, 4, 32'h8, captured);
    tap_shift(1'b0, 13, 32'h1, captured);
    tap_shift(1'b0, 13, 32'h1, captured);
    check(captured & 32'h3, 32'h2, {what, " running"});
    polls = 0;
    do begin
      #20us;
      tap_shift(1'b0, 13, 32'h0, captured);
      polls++;
    end while (!captured[0] && polls < 50);
    check(captured[12:0], {pass_expected, 2'b01}, {what, " result"});
  endtask

  initial begin
    logic [31:0] captured;
    inject_fault = $test$plusargs("fault");
    #200;
    rst_n = 1'b1;
    trst_n = 1'b1;
    #200;

    // IDCODE after reset, read straight from Test-Logic-Reset
    tap_reset_to_idle();
    tap_shift(1'b0, 32, 32'h0, captured);
    check(captured, 32'h1B05_A001, "IDCODE");

    // Capture-IR pattern
    tap_shift(1'b1, 4, 32'hF, captured);
    check(captured[3:0], 4'b0001, "Capture-IR");

    // BYPASS: one flop between tdi and tdo
    tap_shift(1'b0, 8, 32'hA5, captured);
    check(captured[7:0], 8'h4A, "BYPASS");

    // unknown code acts as BYPASS
    tap_shift(1'b1, 4, 32'h5, captured);
    tap_shift(1'b0, 4, 32'hF, captured);
    check(captured[3:0], 4'hE, "unknown code");

    // no march from a reset alone
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    #2us;
    if (bist_active) begin
      $display("FAIL march started by rst_n");
      errors++;
    end

    // march on every macro
    run_bist(inject_fault ? 11'b101_1111_1111 : 11'h7FF, "march");
    if (bist_active) begin
      $display("FAIL bist_active after done");
      errors++;
    end

    // a second start repeats the march and results survive rst_n
    run_bist(inject_fault ? 11'b101_1111_1111 : 11'h7FF, "second march");
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    tap_shift(1'b0, 13, 32'h0, captured);
    check(captured[12:0], {inject_fault ? 11'b101_1111_1111 : 11'h7FF, 2'b01}, "results after rst_n");

    // trst_n clears the results
    trst_n = 1'b0;
    #100;
    trst_n = 1'b1;
    tap_reset_to_idle();
    tap_shift(1'b1, 4, 32'h8, captured);
    tap_shift(1'b0, 13, 32'h0, captured);
    check(captured[12:0], 13'd0, "results after trst_n");

    if (errors == 0) begin
      $display("1 passed, 0 failed: tb_jtag_mbist%s", inject_fault ? " (fault)" : "");
    end else begin
      $display("0 passed, 1 failed: tb_jtag_mbist (%0d errors)", errors);
      $error("tb_jtag_mbist failed");
    end
    $finish;
  end

  initial begin
    #5ms;
    $error("tb_jtag_mbist watchdog");
    $finish;
  end

endmodule
