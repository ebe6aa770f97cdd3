// Unit bench of the SPI slave and the register file.
`timescale 1ns/1ps
module tb_spi_regfile;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;
  logic irq;
  int errors = 0;

  always #4.3475 clk = ~clk;

  // DUT
  // Every register source carries its own pattern, so that the sweep below finds any word
  // read from the wrong place.
  function automatic logic [31:0] pattern(input int k);
    return 32'h9E37_79B9 * (k + 1) ^ 32'h5A5A_0000;
  endfunction

  logic [127:0] flats [7];
  logic [51:0] ch_code_flat;
  logic [127:0] list_value_flat;
  logic [103:0] list_hyp_flat;

  initial begin
    for (int f = 0; f < 7; f++) begin
      for (int c = 0; c < 4; c++) flats[f][32*c +: 32] = pattern(16 * f + c);
    end
    for (int c = 0; c < 4; c++) ch_code_flat[13*c +: 13] = pattern(200 + c);
    for (int e = 0; e < 8; e++) begin
      list_value_flat[16*e +: 16] = pattern(300 + e);
      list_hyp_flat[13*e +: 13] = pattern(400 + e);
    end
  end

  logic bus_read, bus_write;
  logic [2:0] bus_space;
  logic [11:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;
  logic bist_active = 1'b0;
  logic search_busy = 1'b0;
  logic ev_search_done = 1'b0;
  logic ev_capture_late = 1'b0;
  logic code_host_req, code_host_we, code_host_ack;
  logic [7:0] code_host_addr;
  logic [31:0] code_host_wdata, code_host_rdata;
  logic acc_rd_req, acc_rd_ack;
  logic [11:0] acc_rd_addr;
  logic [31:0] acc_rd_data;
  logic search_start;
  logic fe_reset_req;
  logic fe_reset_ack = 1'b0;
  logic fe_reset_active;

  spi_slave u_spi (
    .clk, .rst_n, .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso,
    .bus_read, .bus_write, .bus_space, .bus_addr, .bus_wdata, .bus_rdata,
    .bist_active, .search_busy
  );

  regfile u_regfile (
    .clk, .rst_n, .bus_read, .bus_write, .bus_space, .bus_addr, .bus_wdata, .bus_rdata, .irq,
    .search_start, .search_abort(), .cfg_search_l(), .cfg_code_period(), .cfg_phase_offset(),
    .cfg_slice0_freq(), .cfg_slice1_freq(), .cfg_dwells(), .cfg_power_shift(), .cfg_code_aid(),
    .cfg_capture_timed(), .cfg_capture_at(), .cfg_dwell_spacing(),
    .search_busy, .capturing(1'b0), .cur_dwell(8'h5C), .saturated(1'b0),
    .ev_search_done, .ev_search_aborted(1'b0), .ev_start_rejected(1'b0), .ev_capture_done(1'b0),
    .ev_capture_late,
    .list_ok(1'b0), .list_c1(32'h1234_5678), .list_l(11'd1024), .list_p(14'd8192), .list_valid(8'hA5),
    .list_value_flat, .list_hyp_flat,
    .cfg_track_l(), .cfg_fll_shift(), .cfg_dll_shift(), .cfg_lock_thresh(), .ch_seed(), .ch_stop(),
    .ch_entry_flat(), .ch_start_flat(),
    .ch_running(4'b0110), .ch_armed(4'b1100), .ch_in_lock(4'b1010), .ch_miss_count_flat(12'o1357),
    .ch_list_entry_flat(12'o7531), .ch_dumps_flat(flats[0]), .ch_freq_flat(flats[1]),
    .ch_rate_flat(flats[2]), .ch_code_flat, .ch_prompt_flat(flats[3]), .ch_ppow_flat(flats[4]),
    .ch_epow_flat(flats[5]), .ch_lpow_flat(flats[6]),
    .ev_lost_lock(4'd0), .ev_seed_late(4'd0), .ev_seed_rejected(4'd0),
    .fe_on(), .fe_reset_req, .fe_reset_ack, .fe_reset_active, .agc_enable(), .agc_manual(),
    .agc_low(), .agc_high(), .agc_gray, .live_gray,
    .bist_active, .ev_bist_done(1'b0),
    .code_host_req, .code_host_we, .code_host_addr, .code_host_wdata, .code_host_ack, .code_host_rdata,
    .acc_rd_req, .acc_rd_addr, .acc_rd_ack, .acc_rd_data
  );

  // SAMPLE_CLK SIDE MODEL
  // Every bit reaches the regfile after its own random delay of up to one clk period, so
  // the synchronizers see the words torn as on silicon. +live_binary and +agc_binary send
  // plain binary instead of Gray code, which the checks below must catch.
  logic sample_clk = 1'b0;
  logic [31:0] model_count = 32'hFFFF_FF80;
  logic [31:0] model_count_previous = 32'hFFFF_FF80;
  logic [4:0] model_gain = 5'd16;
  logic [4:0] gain_history [3];
  logic [31:0] live_gray;
  logic [4:0] agc_gray;
  logic [31:0] live_word;
  logic [4:0] agc_word;
  int sample_cycle = 0;
  int gain_mode = 0;   // 0 steps of one, 1 a jump every sample_clk cycle, 2 held

  always #19.2305 sample_clk = ~sample_clk;

  always @(posedge sample_clk) begin
    sample_cycle <= sample_cycle + 1;
    if (sample_cycle % 16 == 15) begin
      model_count_previous <= model_count;
      model_count <= model_count + 32'd1;
    end
    gain_history[2] <= gain_history[1];
    gain_history[1] <= gain_history[0];
    if (gain_mode == 1) begin
      model_gain <= 5'($urandom);
    end else if (gain_mode == 0 && sample_cycle % 40 == 39) begin
      model_gain <= ($urandom_range(1) == 1) ? model_gain + 5'd1 : model_gain - 5'd1;
    end
  end

  always_comb begin
    gain_history[0] = model_gain;
    live_word = $test$plusargs("live_binary") ? model_count : model_count ^ (model_count >> 1);
    agc_word = $test$plusargs("agc_binary") ? (model_gain ^ 5'd16)
                                            : (model_gain ^ 5'd16) ^ ((model_gain ^ 5'd16) >> 1);
  end

  initial begin
    live_gray = 32'h8000_00C0;   // Gray code of the first count
    agc_gray = 5'd0;
  end

  for (genvar b = 0; b < 32; b++) begin : g_live_skew
    always @(live_word[b]) begin
      automatic logic value = live_word[b];
      automatic int skew = $urandom_range(8000);
      #(skew * 1ps) live_gray[b] = value;
    end
  end

  for (genvar b = 0; b < 5; b++) begin : g_gain_skew
    always @(agc_word[b]) begin
      automatic logic value = agc_word[b];
      automatic int skew = $urandom_range(8000);
      #(skew * 1ps) agc_gray[b] = value;
    end
  end

  // CROSSING CHECKS
  // The live count may lag by one sample. The gain may lag by two words of the source but
  // must never show a word that the source did not hold.
  int live_errors = 0;
  int gain_errors = 0;
  int crossing_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && crossing_cycles < 10) begin
      crossing_cycles <= crossing_cycles + 1;
    end else if (rst_n) begin
      if (u_regfile.live_count !== model_count && u_regfile.live_count !== model_count_previous) begin
        if (live_errors < 5) begin
          $display("FAIL live count %h, source %h", u_regfile.live_count, model_count);
        end
        live_errors++;
      end
      if (u_regfile.agc_gain !== gain_history[0] && u_regfile.agc_gain !== gain_history[1]
          && u_regfile.agc_gain !== gain_history[2]) begin
        if (gain_errors < 5) begin
          $display("FAIL gain %0d, source %0d %0d %0d", u_regfile.agc_gain, gain_history[0],
                   gain_history[1], gain_history[2]);
        end
        gain_errors++;
      end
    end
  end

  logic [31:0] count_at_read;

  always @(posedge clk) begin
    if (bus_read && bus_space == 3'd0 && bus_addr == 12'h006) begin
      count_at_read <= model_count;
    end
  end

  // REPLICA AND ACCUMULATION MODELS
  logic [31:0] replica [256];
  int code_wait = 0;
  int acc_wait = 0;

  always_ff @(posedge clk) begin
    code_host_ack <= 1'b0;
    acc_rd_ack <= 1'b0;
    if (code_host_req && !code_host_ack) begin
      code_wait <= code_wait + 1;
      if (code_wait == 5) begin
        code_wait <= 0;
        code_host_ack <= 1'b1;
        if (code_host_we) replica[code_host_addr] <= code_host_wdata;
        code_host_rdata <= replica[code_host_addr];
      end
    end
    if (acc_rd_req && !acc_rd_ack) begin
      acc_wait <= acc_wait + 1;
      if (acc_wait == 12) begin
        acc_wait <= 0;
        acc_rd_ack <= 1'b1;
        acc_rd_data <= {20'hACC00, acc_rd_addr};
      end
    end
  end

  // FRONT-END ACK MODEL
  always begin
    @(posedge fe_reset_req);
    repeat (600) @(posedge clk);
    fe_reset_ack = 1'b1;
    @(negedge fe_reset_req);
    repeat (20) @(posedge clk);
    fe_reset_ack = 1'b0;
  end

  // SPI MASTER AT 10 MHZ
  realtime half_period = 50ns;

  task automatic spi_byte(input logic [7:0] out_byte, output logic [7:0] in_byte);
    for (int b = 7; b >= 0; b--) begin
      spi_mosi = out_byte[b];
      #(half_period);
      spi_sck = 1'b1;
      in_byte[b] = spi_miso;
      #(half_period);
      spi_sck = 1'b0;
    end
  endtask

  task automatic spi_read(input logic [2:0] space, input logic [11:0] addr, input int count,
                          output logic [7:0] status, output logic [31:0] words [8]);
    logic [7:0] dummy;
    logic [7:0] data_byte;
    spi_cs_n = 1'b0;
    #60;
    spi_byte({1'b1, space, addr[11:8]}, dummy);
    spi_byte(addr[7:0], dummy);
    spi_byte(8'h00, status);
    for (int w = 0; w < count; w++) begin
      for (int k = 0; k < 4; k++) begin
        spi_byte(8'h00, data_byte);
        words[w] = {words[w][23:0], data_byte};
      end
    end
    #60;
    spi_cs_n = 1'b1;
    #200;
  endtask

  task automatic spi_write(input logic [2:0] space, input logic [11:0] addr, input logic [31:0] data);
    logic [7:0] dummy;
    spi_cs_n = 1'b0;
    #60;
    spi_byte({1'b0, space, addr[11:8]}, dummy);
    spi_byte(addr[7:0], dummy);
    for (int k = 3; k >= 0; k--) spi_byte(data[8*k +: 8], dummy);
    #60;
    spi_cs_n = 1'b1;
    #200;
  endtask

  task automatic expect_read(input logic [2:0] space, input logic [11:0] addr, input logic [31:0] value,
                             input logic [7:0] status_expected, input string what);
    logic [7:0] status;
    logic [31:0] words [8];
    spi_read(space, addr, 1, status, words);
    if (words[0] !== value || status !== status_expected) begin
      $display("FAIL %s: read %h status %h, expected %h status %h", what, words[0], status, value, status_expected);
      errors++;
    end
  endtask

  // MISO MUST STAY LOW OUTSIDE THE STATUS AND DATA FIELDS
  int cs_high_cycles = 0;

  always @(posedge clk) begin
    cs_high_cycles <= spi_cs_n ? cs_high_cycles + 1 : 0;
    if (cs_high_cycles > 5 && spi_miso) begin
      $display("FAIL miso high outside a frame at %t", $time);
      errors++;
    end
  end

  // REGISTER MAP
  // Expected reset contents with the patterns above, or -1 where the value moves.
  function automatic logic [32:0] reset_value(input logic [11:0] addr);
    int c;
    int e;
    if (addr >= 12'h040 && addr < 12'h080) begin
      c = (addr - 12'h040) / 16;
      case (addr[3:0])
        4'h2: return {1'b0, 21'd0, 3'(12'o7531 >> 3 * c), 1'b0, 3'(12'o1357 >> 3 * c), 1'b0,
                      1'(4'b1100 >> c), 1'(4'b1010 >> c), 1'(4'b0110 >> c)};
        4'h3: return {1'b0, flats[0][32*c +: 32]};
        4'h4: return {1'b0, flats[1][32*c +: 32]};
        4'h5: return {1'b0, flats[2][32*c +: 32]};
        4'h6: return {1'b0, 19'd0, ch_code_flat[13*c +: 13]};
        4'h7: return {1'b0, flats[3][32*c +: 32]};
        4'h8: return {1'b0, flats[4][32*c +: 32]};
        4'h9: return {1'b0, flats[5][32*c +: 32]};
        4'hA: return {1'b0, flats[6][32*c +: 32]};
        default: return 33'd0;
      endcase
    end
    if (addr >= 12'h020 && addr < 12'h028) begin
      e = addr - 12'h020;
      return {17'd0, list_value_flat[16*e +: 16]};
    end
    if (addr >= 12'h028 && addr < 12'h030) begin
      e = addr - 12'h028;
      return {1'b0, 1'(8'hA5 >> e), 18'd0, list_hyp_flat[13*e +: 13]};
    end
    case (addr)
      12'h000: return {1'b0, 32'hB05A_0001};
      12'h002: return {1'b0, 32'h005C_6A00};
      12'h006: return {1'b1, 32'd0};
      12'h008: return {1'b0, 32'h0000_0400};
      12'h009: return {1'b0, 32'h0000_2000};
      12'h00D: return {1'b0, 32'h0000_0001};
      12'h010: return {1'b0, 32'h1234_5678};
      12'h011: return {1'b0, 32'h2000_0400};
      12'h012: return {1'b0, 32'h0000_0400};
      12'h013: return {1'b0, 32'h0000_0A0A};
      12'h015: return {1'b0, 32'h0000_0010};
      12'h016: return {1'b0, 32'h02BC_0190};
      12'h017: return {1'b1, 32'd0};
      default: return 33'd0;
    endcase
  endfunction

  int mismatches = 0;

  task automatic check_words(input logic [11:0] base, input int count, input logic [31:0] words [8]);
    logic [32:0] expected;
    for (int w = 0; w < count; w++) begin
      expected = reset_value(base + 12'(w));
      if (!expected[32] && words[w] !== expected[31:0]) begin
        if (mismatches < 8) begin
          $display("FAIL register %h reads %h, expected %h", base + 12'(w), words[w], expected[31:0]);
        end
        mismatches++;
      end
    end
  endtask

  // Registers 0 to 127 in frames of four words, then single words beyond the map.
  task automatic sweep_registers();
    logic [7:0] status;
    logic [31:0] words [8];
    logic [11:0] beyond [6] = '{12'h080, 12'h0C6, 12'h100, 12'h806, 12'hF02, 12'hFFF};
    for (int a = 0; a < 128; a += 4) begin
      spi_read(3'd0, 12'(a), 4, status, words);
      check_words(12'(a), 4, words);
    end
    foreach (beyond[k]) begin
      spi_read(3'd0, beyond[k], 1, status, words);
      check_words(beyond[k], 1, words);
    end
    errors += mismatches;
  endtask

  // MISO TIMING
  // Inside a frame spi_miso may move only 3 to 6 clk cycles after a falling spi_sck edge.
  // +miso_window=N narrows the upper bound to N cycles for a check of the check.
  localparam realtime CLK_PERIOD = 8.695ns;
  realtime last_fall = 0;
  realtime last_cs_rise = 0;
  int miso_changes = 0;
  int miso_window = 6;
  realtime miso_latest = 0;

  always @(negedge spi_sck) last_fall = $realtime;
  always @(posedge spi_cs_n) last_cs_rise = $realtime;

  always @(spi_miso) begin
    automatic realtime delay = $realtime - last_fall;
    if (rst_n && !spi_cs_n && $realtime - last_cs_rise > 6 * CLK_PERIOD) begin
      miso_changes++;
      if (delay > miso_latest) miso_latest = delay;
      if (delay < 3 * CLK_PERIOD || delay > miso_window * CLK_PERIOD) begin
        $display("FAIL miso moved %0.1f ns after the falling edge at %t", delay / 1ns, $time);
        errors++;
      end
    end
  end

  // SAME-CYCLE EVENT DURING A CLEARING WRITE
  logic race_armed = 1'b0;

  always @(posedge clk) begin
    ev_capture_late <= race_armed && bus_write && bus_space == 3'd0 && bus_addr == 12'h003;
  end

  initial begin
    logic [7:0] status;
    logic [31:0] words [8];
    void'($value$plusargs("miso_window=%d", miso_window));

    // a frame started in reset is ignored
    spi_cs_n = 1'b0;
    #300;
    rst_n = 1'b1;
    spi_write(3'd0, 12'h004, 32'hFFFF_FFFF);
    expect_read(3'd0, 12'h004, 32'h0000_0000, 8'hA0, "frame in reset ignored");
    sweep_registers();

    expect_read(3'd0, 12'h000, 32'hB05A_0001, 8'hA0, "CHIP_ID");
    expect_read(3'd0, 12'h008, 32'h0000_0400, 8'hA0, "SEARCH_L reset");
    expect_read(3'd0, 12'h016, 32'h02BC_0190, 8'hA0, "AGC_LIMITS reset");
    expect_read(3'd0, 12'h013, 32'h0000_0A0A, 8'hA0, "LOOP_GAINS reset");
    expect_read(3'd0, 12'h011, 32'h2000_0400, 8'hA0, "LIST_SETTINGS");
    expect_read(3'd0, 12'h07F, 32'h0000_0000, 8'hA0, "unlisted address");

    // register write and unlisted bits
    spi_write(3'd0, 12'h00A, 32'hFFFF_FFFF);
    expect_read(3'd0, 12'h00A, 32'h0000_1FFF, 8'hA0, "PHASE_OFFSET width");
    spi_write(3'd0, 12'h004, 32'hFFFF_FFFF);
    expect_read(3'd0, 12'h004, 32'h000F_FF7F, 8'hA0, "IRQ_MASK");

    // events, W1C and irq
    @(posedge clk) ev_search_done <= 1'b1;
    @(posedge clk) ev_search_done <= 1'b0;
    repeat (3) @(posedge clk);
    if (irq !== 1'b1) begin
      $display("FAIL irq not raised");
      errors++;
    end
    expect_read(3'd0, 12'h003, 32'h0000_0001, 8'hA0, "IRQ_STATUS set");
    spi_write(3'd0, 12'h003, 32'h0000_0001);
    expect_read(3'd0, 12'h003, 32'h0000_0000, 8'hA0, "IRQ_STATUS cleared");
    if (irq !== 1'b0) begin
      $display("FAIL irq not cleared");
      errors++;
    end
    race_armed = 1'b1;
    spi_write(3'd0, 12'h003, 32'h0000_0040);
    race_armed = 1'b0;
    expect_read(3'd0, 12'h003, 32'h0000_0040, 8'hA0, "event wins over clear");
    spi_write(3'd0, 12'h003, 32'h0000_0040);
    expect_read(3'd0, 12'h003, 32'h0000_0000, 8'hA0, "cleared after race");

    // replica window, multi-word frames
    for (int w = 0; w < 4; w++) spi_write(3'd1, 12'(16 + w), 32'h1111_0000 + w);
    spi_read(3'd1, 12'd16, 4, status, words);
    for (int w = 0; w < 4; w++) begin
      if (words[w] !== 32'h1111_0000 + w) begin
        $display("FAIL replica word %0d: %h", w, words[w]);
        errors++;
      end
    end

    // accumulation window
    expect_read(3'd2, 12'h5A3, 32'hACC0_05A3, 8'hA0, "accumulation read");
    expect_read(3'd5, 12'h001, 32'h0000_0000, 8'hA0, "empty space");

    // status byte and refused windows
    search_busy = 1'b1;
    expect_read(3'd0, 12'h000, 32'hB05A_0001, 8'hA2, "status S");
    spi_write(3'd1, 12'd16, 32'hDEAD_DEAD);
    expect_read(3'd0, 12'h003, 32'h0000_0008, 8'hA2, "CODE_WRITE_REJECTED");
    search_busy = 1'b0;
    expect_read(3'd1, 12'd16, 32'h1111_0000, 8'hA0, "rejected write kept memory");
    bist_active = 1'b1;
    expect_read(3'd1, 12'd17, 32'h0000_0000, 8'hA5, "BIST window replica");
    expect_read(3'd2, 12'd17, 32'h0000_0000, 8'hA5, "BIST window accumulation");
    expect_read(3'd0, 12'h000, 32'hB05A_0001, 8'hA4, "BIST registers");
    bist_active = 1'b0;

    // front-end reset handshake
    spi_write(3'd0, 12'h001, 32'h0000_0004);
    expect_read(3'd0, 12'h002, 32'h005C_6A08, 8'hA0, "FE_RESET_BUSY");
    #10000;
    expect_read(3'd0, 12'h002, 32'h005C_6A00, 8'hA0, "FE_RESET done");

    // live count and gain through their synchronizers
    spi_read(3'd0, 12'h006, 1, status, words);
    if (words[0] !== count_at_read && words[0] !== count_at_read - 32'd1) begin
      $display("FAIL LIVE_COUNT read %h, source %h", words[0], count_at_read);
      errors++;
    end
    gain_mode = 1;
    #20us;
    gain_mode = 2;
    #1us;
    if (u_regfile.agc_gain !== model_gain) begin
      $display("FAIL gain %0d not settled on %0d", u_regfile.agc_gain, model_gain);
      errors++;
    end
    spi_read(3'd0, 12'h017, 1, status, words);
    if (words[0] !== {27'd0, model_gain}) begin
      $display("FAIL AGC_GAIN read %h, expected %h", words[0], model_gain);
      errors++;
    end
    gain_mode = 0;

    // frames at the shortest spi_sck phases
    half_period = 45ns;
    expect_read(3'd0, 12'h000, 32'hB05A_0001, 8'hA0, "CHIP_ID at 45 ns phases");
    spi_write(3'd0, 12'h019, 32'h5A5A_A5A5);
    expect_read(3'd0, 12'h019, 32'h5A5A_A5A5, 8'hA0, "CAPTURE_AT at 45 ns phases");
    half_period = 50ns;

    if (crossing_cycles < 10 || model_count < 32'h100) begin
      $display("FAIL live count did not wrap (%h)", model_count);
      errors++;
    end
    if (miso_changes < 100) begin
      $display("FAIL only %0d miso changes seen", miso_changes);
      errors++;
    end
    $display("miso: %0d changes, latest %0.1f ns after the falling edge", miso_changes, miso_latest / 1ns);
    errors += live_errors + gain_errors;

    if (errors == 0) begin
      $display("1 passed, 0 failed: tb_spi_regfile");
    end else begin
      $display("0 passed, 1 failed: tb_spi_regfile (%0d errors)", errors);
      $error("tb_spi_regfile failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("tb_spi_regfile watchdog");
    $finish;
  end

endmodule
