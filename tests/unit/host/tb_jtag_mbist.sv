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
  bit all_fail = 1'b0;               // every macro reads a word that no compare expects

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
                          .bist_addr(bist_addr[7:0]), .bist_din({32{bist_data}}),
                          .ungated_clk(clk), .rst_n);
      assign raw[63:32] = 32'd0;
    end else if (m == 5 || m == 6) begin : g_part
      sram_512x32 u_sram (.clk, .shift_hold(1'b0), .men(1'b0), .wen(1'b0), .ren(1'b0), .addr(9'd0), .din(32'd0), .dout(raw[31:0]),
                          .bist_en(bist_en[m]), .bist_men(bist_men[m]), .bist_wen, .bist_ren,
                          .bist_addr, .bist_din({32{bist_data}}), .ungated_clk(clk), .rst_n);
      assign raw[63:32] = 32'd0;
    end else begin : g_wide
      sram_512x64 u_sram (.clk, .shift_hold(1'b0), .men(1'b0), .wen(1'b0), .ren(1'b0), .addr(9'd0), .din(64'd0), .dout(raw),
                          .bist_en(bist_en[m]), .bist_men(bist_men[m]), .bist_wen, .bist_ren,
                          .bist_addr, .bist_din({64{bist_data}}), .ungated_clk(clk), .rst_n);
    end
    // one stuck bit on u_acc2 when asked
    assign dout[m] = all_fail ? 64'h1 : (m == 9 && inject_fault) ? (raw | 64'h0000_0100_0000_0000) : raw;

    // GUARD CHECK: no BIST access in the cycle before or after a select change
    // rst_n clears the select at once, so the check rests from the reset to the
    // first edge after it.
    logic en_previous = 1'b0;
    logic men_previous = 1'b0;
    logic changed_previous = 1'b0;
    logic reset_seen = 1'b1;
    always @(negedge rst_n) reset_seen <= 1'b1;
    always @(posedge clk) begin
      if (reset_seen) begin
        reset_seen <= !rst_n;
      end else if ((bist_en[m] != en_previous) && (bist_men[m] || men_previous)) begin
        $display("FAIL guard before/at select change on macro %0d at %t", m, $time);
        errors++;
      end
      if (!reset_seen && changed_previous && bist_men[m]) begin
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

  // HANDSHAKE CASES
  logic [10:0] pass_all;

  task automatic start_march();
    logic [31:0] captured;
    tap_shift(1'b1, 4, 32'h8, captured);
    tap_shift(1'b0, 13, 32'h1, captured);
  endtask

  // polls back to back until done reads 1, at most limit times
  task automatic poll_done(input int limit, output logic [31:0] captured);
    int polls;
    polls = 0;
    do begin
      tap_shift(1'b0, 13, 32'h0, captured);
      polls++;
    end while (!captured[0] && polls < limit);
  endtask

  task automatic tap_idle(input int cycles);
    logic unused;
    for (int k = 0; k < cycles; k++) tap_step(1'b0, 1'b0, unused);
  endtask

  // each case starts from a TAP reset, so that it stands alone
  task automatic tap_fresh();
    trst_n = 1'b0;
    #100;
    trst_n = 1'b1;
    tap_reset_to_idle();
  endtask

  task automatic pulse_rst();
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
  endtask

  task automatic expect_no_march(input string what);
    if (bist_active) begin
      $display("FAIL %s: a march runs", what);
      errors++;
    end
  endtask

  task automatic expect_march(input string what, output bit running);
    running = bist_active;
    if (!running) begin
      $display("FAIL %s: no march runs", what);
      errors++;
    end
  endtask

  // no tck edge from Update-DR to the end of the march
  task automatic march_without_tck();
    logic [31:0] captured;
    bit running;
    tap_fresh();
    start_march();
    #1us;
    expect_march("start before tck stops", running);
    if (!running) return;
    @(posedge bist_done);
    #1us;
    poll_done(4, captured);
    check(captured[12:0], {pass_all, 2'b01}, "march with tck stopped, within four polls");
  endtask

  // Every compare fails, tck runs, and rst_n falls offset ns after the first tck
  // edge that follows the rise of done.
  task automatic failing_march_reset(input realtime offset);
    logic [31:0] captured;
    bit running;
    tap_fresh();
    all_fail = 1'b1;
    start_march();
    #1us;
    expect_march("start of a failing march", running);
    if (!running) return;
    fork
      tap_idle(2400);
      begin
        @(posedge bist_done);
        @(posedge tck);
        #(offset);
        pulse_rst();
      end
    join
    all_fail = 1'b0;
    poll_done(4, captured);
    check(captured[12:0], 13'h0001, $sformatf("failing march, rst_n %0.0f ns after a tck edge past done", offset));
  endtask

  // rst_n cuts a march early and late, after the TAP has seen the acknowledge; a start
  // without a TAP reset runs after each
  task automatic cut_marches();
    logic [31:0] captured;
    int cycles [2] = '{500, 12000};
    tap_fresh();
    foreach (cycles[n]) begin
      start_march();
      tap_shift(1'b0, 13, 32'h0, captured);
      check(captured[12:0], 13'h0002, "march before rst_n cuts it");
      repeat (cycles[n]) @(posedge clk);
      pulse_rst();
      #2us;
      expect_no_march($sformatf("after rst_n %0d cycles into a march", cycles[n]));
      poll_done(4, captured);
      check(captured[12:0], 13'h0001, $sformatf("march cut by rst_n after %0d cycles", cycles[n]));
    end
    run_bist(pass_all, "march after two cut by rst_n");
  endtask

  // rst_n over the start handshake, one clk cycle a step from 100 ns before the request
  // rises to 400 ns after it
  task automatic reset_over_handshake();
    logic [31:0] captured;
    tap_fresh();
    for (int step = 0; step < 58; step++) begin
      fork
        start_march();
        begin
          // the request rises at the 28th rising edge of tck
          repeat (27) @(posedge tck);
          #(real'(step) * 8.695);
          pulse_rst();
        end
      join
      #2us;
      expect_no_march($sformatf("rst_n at handshake step %0d", step));
      poll_done(4, captured);
      check(captured[12:0], 13'h0001, $sformatf("start met by rst_n at handshake step %0d", step));
    end
    run_bist(pass_all, "march after the handshake sweep");
  endtask

  // A start after a TAP reset in a march waits for that march, then runs its own.
  task automatic start_after_tap_reset();
    logic [31:0] captured;
    bit running;
    tap_fresh();
    start_march();
    #50us;
    trst_n = 1'b0;
    #100;
    trst_n = 1'b1;
    tap_reset_to_idle();
    start_march();
    tap_shift(1'b0, 13, 32'h0, captured);
    check(captured[12:0], 13'h0002, "start during a march left by a TAP reset");
    @(negedge bist_active);
    #2us;
    expect_march("start made during an earlier march", running);
    if (!running) return;
    tap_shift(1'b0, 13, 32'h0, captured);
    check(captured[12:0], 13'h0002, "second march running");
    @(posedge bist_done);
    #1us;
    poll_done(4, captured);
    check(captured[12:0], {pass_all, 2'b01}, "march started during an earlier one");
  endtask

  initial begin
    logic [31:0] captured;
    inject_fault = $test$plusargs("fault");
    pass_all = inject_fault ? 11'b101_1111_1111 : 11'h7FF;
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

    // start and done across a stopped tck, rst_n and a TAP reset
    march_without_tck();
    for (int offset = 10; offset < 360; offset += 50) failing_march_reset(real'(offset));
    cut_marches();
    reset_over_handshake();
    start_after_tap_reset();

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
    #12ms;
    $error("tb_jtag_mbist watchdog");
    $finish;
  end

endmodule
