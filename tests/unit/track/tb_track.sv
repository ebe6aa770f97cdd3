module tb_track;

  localparam int MAX_SAMPLES = 65536;
  localparam int EVENTS = 13;
  localparam int EXPECT_WORDS = 16 + 8 * 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.3475 clk = ~clk;

  // STIMULUS FILES
  logic [47:0] samples [MAX_SAMPLES];
  logic [31:0] sample_total [1];
  logic [31:0] events [EVENTS * 10];
  logic [31:0] listing [15];
  logic [31:0] code_words [256];
  logic [31:0] expect_words [EXPECT_WORDS];
  logic [31:0] truth [2];

  // DUT SIGNALS
  logic         smp_valid = 1'b0;
  logic [3:0]   smp_i = 4'd0;
  logic [3:0]   smp_q = 4'd0;
  logic [31:0]  smp_count = 32'd0;
  logic         bist_active = 1'b0;
  logic         fe_reset_active = 1'b0;

  logic [10:0]  cfg_track_l = 11'd1024;
  logic [4:0]   cfg_fll_shift = 5'd10;
  logic [4:0]   cfg_dll_shift = 5'd10;
  logic [31:0]  cfg_lock_thresh = 32'd0;
  logic [15:0]  cfg_code_aid = 16'd0;
  logic [3:0]   ch_seed = 4'd0;
  logic [3:0]   ch_stop = 4'd0;
  logic [11:0]  ch_entry_flat = 12'd0;
  logic [127:0] ch_start_flat = 128'd0;

  logic [7:0]   list_valid;
  logic [103:0] list_hyp_flat;

  logic [3:0]   ch_running;
  logic [3:0]   ch_armed;
  logic [3:0]   ch_active;
  logic [3:0]   ch_dump_valid;
  logic [383:0] ch_dump_flat;
  logic [51:0]  ch_dump_code_flat;
  logic [3:0]   ch_dump_ack;
  logic [3:0]   ch_arm;
  logic [3:0]   ch_halt;
  logic [3:0]   ch_update;
  logic [3:0]   seed_load;
  logic [12:0]  seed_index;
  logic [8:0]   seed_words;
  logic [10:0]  seed_length;
  logic [31:0]  seed_start;
  logic [3:0]   in_lock;
  logic [11:0]  miss_count_flat;
  logic [11:0]  entry_flat;
  logic [127:0] dumps_flat;
  logic [127:0] freq_flat;
  logic [127:0] rate_flat;
  logic [51:0]  code_flat;
  logic [127:0] prompt_flat;
  logic [127:0] ppow_flat;
  logic [127:0] epow_flat;
  logic [127:0] lpow_flat;
  logic [3:0]   ev_lost_lock;
  logic [3:0]   ev_seed_rejected;
  logic [3:0]   ev_seed_late;
  logic         loop_busy;
  logic         track_active;

  logic         sample_valid;
  logic [3:0]   sample_i;
  logic [3:0]   sample_q;
  logic [31:0]  sample_count;
  logic [3:0]   code_req;
  logic [31:0]  code_addr_flat;
  logic [3:0]   code_ack = 4'd0;
  logic [31:0]  code_rdata = 32'd0;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      list_valid[e] = listing[7 + e][31];
      list_hyp_flat[13*e +: 13] = listing[7 + e][12:0];
    end
  end

  // CLOCK GATES
  // Latch-based gates as the core has them: each channel is clocked while active or in
  // the cycle of its own seed or stop pulse, the loop while any of that holds or it is busy.
  logic [3:0] channel_enable;
  logic [3:0] channel_latch = 4'd0;
  logic       loop_enable;
  logic       loop_latch = 1'b0;
  logic [3:0] channel_clk;
  logic       loop_clk;

  assign channel_enable = ch_active | ch_seed | ch_stop;
  assign loop_enable = track_active | loop_busy | (|ch_seed) | (|ch_stop);

  always @(clk or channel_enable or loop_enable) begin
    if (!clk) begin
      channel_latch = channel_enable;
      loop_latch = loop_enable;
    end
  end

  assign channel_clk = {4{clk}} & channel_latch;
  assign loop_clk = clk & loop_latch;

  int gated_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && !loop_latch) gated_cycles++;
  end

  // CHANNELS AND LOOP
  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : gen_channel
      track_channel u_track_channel (
        .clk          (channel_clk[g]),
        .rst_n        (rst_n),
        .smp_valid    (sample_valid),
        .smp_i        (sample_i),
        .smp_q        (sample_q),
        .smp_count    (sample_count),
        .bist_active  (bist_active),
        .seed_accept  (ch_arm[g]),
        .stop         (ch_halt[g]),
        .seed_load    (seed_load[g]),
        .seed_index   (seed_index),
        .seed_words   (seed_words),
        .seed_length  (seed_length),
        .seed_start   (seed_start),
        .update_valid (ch_update[g]),
        .update_freq  (freq_flat[32*g +: 32]),
        .update_rate  (rate_flat[32*g +: 32]),
        .dump_valid   (ch_dump_valid[g]),
        .dump_ack     (ch_dump_ack[g]),
        .dump_data    (ch_dump_flat[96*g +: 96]),
        .dump_code    (ch_dump_code_flat[13*g +: 13]),
        .running      (ch_running[g]),
        .armed        (ch_armed[g]),
        .active       (ch_active[g]),
        .ev_seed_late (ev_seed_late[g]),
        .code_req     (code_req[g]),
        .code_addr    (code_addr_flat[8*g +: 8]),
        .code_ack     (code_ack[g]),
        .code_rdata   (code_rdata)
      );
    end
  endgenerate

  track_loop u_track_loop (
    .clk               (loop_clk),
    .rst_n             (rst_n),
    .bist_active       (bist_active),
    .fe_reset_active   (fe_reset_active),
    .smp_valid         (smp_valid),
    .smp_i             (smp_i),
    .smp_q             (smp_q),
    .smp_count         (smp_count),
    .sample_valid      (sample_valid),
    .sample_i          (sample_i),
    .sample_q          (sample_q),
    .sample_count      (sample_count),
    .list_ok           (1'b1),
    .list_valid        (list_valid),
    .list_hyp_flat     (list_hyp_flat),
    .list_c1           (listing[1]),
    .list_p            (listing[2][13:0]),
    .list_offset       (listing[3][12:0]),
    .list_f0           (listing[4]),
    .list_f1           (listing[5]),
    .list_bin_step     (listing[6]),
    .cfg_track_l       (cfg_track_l),
    .cfg_fll_shift     (cfg_fll_shift),
    .cfg_dll_shift     (cfg_dll_shift),
    .cfg_lock_thresh   (cfg_lock_thresh),
    .cfg_code_aid      (cfg_code_aid),
    .ch_seed           (ch_seed),
    .ch_stop           (ch_stop),
    .ch_entry_flat     (ch_entry_flat),
    .ch_start_flat     (ch_start_flat),
    .ch_running        (ch_running),
    .ch_armed          (ch_armed),
    .ch_active         (ch_active),
    .ch_dump_valid     (ch_dump_valid),
    .ch_dump_flat      (ch_dump_flat),
    .ch_dump_code_flat (ch_dump_code_flat),
    .ch_dump_ack       (ch_dump_ack),
    .ch_arm            (ch_arm),
    .ch_halt           (ch_halt),
    .ch_update         (ch_update),
    .seed_load         (seed_load),
    .seed_index        (seed_index),
    .seed_words        (seed_words),
    .seed_length       (seed_length),
    .seed_start        (seed_start),
    .in_lock           (in_lock),
    .miss_count_flat   (miss_count_flat),
    .entry_flat        (entry_flat),
    .dumps_flat        (dumps_flat),
    .freq_flat         (freq_flat),
    .rate_flat         (rate_flat),
    .code_flat         (code_flat),
    .prompt_flat       (prompt_flat),
    .ppow_flat         (ppow_flat),
    .epow_flat         (epow_flat),
    .lpow_flat         (lpow_flat),
    .ev_lost_lock      (ev_lost_lock),
    .ev_seed_rejected  (ev_seed_rejected),
    .loop_busy         (loop_busy),
    .track_active      (track_active)
  );

  // REPLICA MEMORY
  // Channels are served in turn, each after a random wait of up to 14 cycles that stands
  // for the search stream and host, with the data two cycles after the grant.
  int unsigned random_state = 32'd12345;

  function automatic int unsigned next_random();
    random_state = random_state * 32'd1103515245 + 32'd12345;
    return (random_state >> 16) & 32'h7FFF;
  endfunction

  int code_turn = 0;
  int fetches = 0;

  initial begin
    forever begin
      @(posedge clk);
      if (rst_n && |code_req) begin
        int pick;
        int wait_cycles;
        int waited;
        int address;
        pick = -1;
        for (int k = 0; k < 4; k++) begin
          if (pick < 0 && code_req[(code_turn + k) % 4]) begin
            pick = (code_turn + k) % 4;
          end
        end
        code_turn = (pick + 1) % 4;
        wait_cycles = next_random() % 15;
        repeat (wait_cycles + 2) @(posedge clk);
        address = code_addr_flat[8*pick +: 8];
        #1;
        code_ack[pick] = 1'b1;
        code_rdata = code_words[address];
        fetches++;
        @(posedge clk);
        #1;
        code_ack[pick] = 1'b0;
        code_rdata = 32'hA5A5A5A5;
      end
    end
  end

  // CHECKS
  // With +open the case goes on past its expected dumps, which are then a minimum, and
  // the checks that belong to the scenario of track_reference.py are left out.
  logic open_ended;
  int errors = 0;
  int published [4];
  int row_base [4];
  int lost_lock [4];
  int late [4];
  int rejected [4];
  int dump_at_20_freq;
  logic dump_at_20_lock;

  initial begin
    for (int c = 0; c < 4; c++) begin
      published[c] = 0;
      lost_lock[c] = 0;
      late[c] = 0;
      rejected[c] = 0;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < 4; c++) begin
        if (ev_lost_lock[c]) lost_lock[c]++;
        if (ev_seed_late[c]) late[c]++;
        if (ev_seed_rejected[c]) rejected[c]++;
        if (ch_update[c]) begin
          logic [31:0] got [8];
          int row;
          got[0] = dumps_flat[32*c +: 32];
          got[1] = freq_flat[32*c +: 32];
          got[2] = rate_flat[32*c +: 32];
          got[3] = {19'd0, code_flat[13*c +: 13]};
          got[4] = prompt_flat[32*c +: 32];
          got[5] = ppow_flat[32*c +: 32];
          got[6] = epow_flat[32*c +: 32];
          got[7] = lpow_flat[32*c +: 32];
          if (published[c] >= expect_words[4*c][30:0]) begin
            if (!open_ended) begin
              $error("channel %0d: unexpected dump %0d", c, published[c] + 1);
              errors++;
            end
          end else begin
            row = row_base[c] + 8 * published[c];
            for (int w = 0; w < 8; w++) begin
              if (got[w] !== expect_words[row + w]) begin
                $error("channel %0d dump %0d word %0d: got %h expected %h", c, published[c] + 1, w,
                       got[w], expect_words[row + w]);
                errors++;
              end
            end
          end
          if (c == 0 && published[c] == 19) begin
            dump_at_20_freq = got[1];
            dump_at_20_lock = in_lock[0];
          end
          published[c]++;
        end
      end
    end
  end

  // no control or register output is unknown once out of reset
  always @(posedge clk) begin
    if (rst_n && $isunknown({in_lock, miss_count_flat, entry_flat, ev_lost_lock, ev_seed_rejected,
                             ev_seed_late, loop_busy, track_active, ch_running, ch_armed, ch_active,
                             code_req, ch_update, ch_dump_valid, dumps_flat, freq_flat, rate_flat,
                             code_flat, prompt_flat, ppow_flat, epow_flat, lpow_flat})) begin
      $error("unknown value on a tracking output");
      errors++;
    end
  end

  // the channel's shared adder and replica window rely on the sample spacing
  generate
    for (g = 0; g < 4; g = g + 1) begin : gen_hazard
      always @(posedge clk) begin
        if (rst_n && gen_channel[g].u_track_channel.smp_valid &&
            (gen_channel[g].u_track_channel.s1_valid || gen_channel[g].u_track_channel.held_valid)) begin
          $error("channel %0d: sample arrived while the adder was busy", g);
          errors++;
        end
        if (rst_n && gen_channel[g].u_track_channel.ring_last &&
            gen_channel[g].u_track_channel.word_change && code_req[g]) begin
          $error("channel %0d: replica word needed before its fetch was answered", g);
          errors++;
        end
        if (rst_n && gen_channel[g].u_track_channel.ring_dump && ch_dump_valid[g]) begin
          $error("channel %0d: dump overrun", g);
          errors++;
        end
      end
    end
  endgenerate

  // every update is published before the fourth sample after its dump
  int since_dump [4];
  logic waiting [4];

  initial begin
    for (int c = 0; c < 4; c++) begin
      since_dump[c] = -1;
      waiting[c] = 1'b0;
    end
  end

  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (ch_update[c] || ch_arm[c] || ch_halt[c] || bist_active) begin
        waiting[c] = 1'b0;
      end else if (ch_dump_valid[c] && !waiting[c] && since_dump[c] < 0) begin
        waiting[c] = 1'b1;
        since_dump[c] = 0;
      end
      if (waiting[c] && sample_valid) begin
        since_dump[c]++;
        if (since_dump[c] >= 4) begin
          $error("channel %0d: update not published before sample M + 4", c);
          errors++;
          waiting[c] = 1'b0;
        end
      end
      if (!ch_dump_valid[c] && !waiting[c]) begin
        since_dump[c] = -1;
      end
    end
  end

  // after a stop or seed no update of the old run may follow
  logic [3:0] halted = 4'd0;

  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (ch_halt[c] || ch_arm[c] || bist_active) begin
        halted[c] <= 1'b1;
      end else if (ch_dump_valid[c]) begin
        halted[c] <= 1'b0;
      end
      if (rst_n && halted[c] && ch_update[c]) begin
        $error("channel %0d: update published after a stop", c);
        errors++;
      end
    end
  end

  // a dump must be taken by the loop before the channel's next one
  always @(posedge clk) begin
    if (rst_n && |(ch_dump_valid & ch_dump_ack & ~ch_running)) begin
      $error("dump acknowledged on a stopped channel");
      errors++;
    end
  end

  // SAMPLE AND EVENT DRIVER
  task automatic apply_events(input int index);
    for (int e = 0; e < EVENTS; e++) begin
      if (events[10*e] == index) begin
        int c;
        c = events[10*e + 2];
        case (events[10*e + 1])
          1: begin
            cfg_track_l = events[10*e + 5][10:0];
            cfg_fll_shift = events[10*e + 6][4:0];
            cfg_dll_shift = events[10*e + 7][4:0];
            cfg_lock_thresh = events[10*e + 8];
            cfg_code_aid = events[10*e + 9][15:0];
            ch_entry_flat[3*c +: 3] = events[10*e + 3][2:0];
            ch_start_flat[32*c +: 32] = events[10*e + 4];
            ch_seed[c] = 1'b1;
            @(negedge clk);
            ch_seed[c] = 1'b0;
            @(negedge clk);
            cfg_track_l = 11'd1024;
            cfg_code_aid = 16'hFFFF;
            cfg_lock_thresh = 32'hFFFFFFFF;
            @(negedge clk);
            ch_entry_flat = 12'hFFF;
            ch_start_flat = {4{32'hDEADBEEF}};
            // register writes over the serial port are far apart, so a seed never waits
            repeat (150) @(negedge clk);
          end
          2: begin
            ch_stop[c] = 1'b1;
            @(negedge clk);
            ch_stop[c] = 1'b0;
          end
          3: begin
            fork
              begin
                fe_reset_active = 1'b1;
                repeat (40) @(negedge clk);
                fe_reset_active = 1'b0;
              end
            join_none
          end
          4: bist_active = 1'b1;
          // a stop that reaches the loop while it works on the channel's last dump
          5: begin
            fork
              begin
                repeat (20) @(negedge clk);
                ch_stop[c] = 1'b1;
                @(negedge clk);
                ch_stop[c] = 1'b0;
              end
            join_none
          end
          default: ;
        endcase
      end
    end
  endtask

  int bist_until = -1;

  initial begin
    open_ended = $test$plusargs("open");
    $readmemh("sample_total.hex", sample_total);
    $readmemh("samples.hex", samples);
    $readmemh("events.hex", events);
    $readmemh("list.hex", listing);
    $readmemh("code.hex", code_words);
    $readmemh("expect.hex", expect_words);
    $readmemh("truth.hex", truth);
    row_base[0] = 16;
    for (int c = 1; c < 4; c++) begin
      row_base[c] = row_base[c - 1] + 8 * expect_words[4*(c - 1)][30:0];
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // the sample period is exactly the gap of the file where no event follows
    for (int n = 0; n < int'(sample_total[0]); n++) begin
      repeat (samples[n][47:40] - 3) @(negedge clk);
      smp_valid = 1'b1;
      smp_count = samples[n][39:8];
      smp_i = samples[n][7:4];
      smp_q = samples[n][3:0];
      @(negedge clk);
      smp_valid = 1'b0;
      smp_i = 4'hX;
      smp_q = 4'hX;
      if (n == bist_until) begin
        bist_active = 1'b0;
      end
      repeat (2) @(negedge clk);
      for (int e = 0; e < EVENTS; e++) begin
        if (events[10*e] == n && events[10*e + 1] == 4) begin
          bist_until = n + 20;
        end
      end
      apply_events(n);
    end
    repeat (300) @(negedge clk);

    for (int c = 0; c < 4; c++) begin
      if (open_ended ? (published[c] < expect_words[4*c][30:0]) :
          (published[c] != expect_words[4*c][30:0] &&
           !(expect_words[4*c][31] && published[c] == expect_words[4*c][30:0] - 1))) begin
        $error("channel %0d: %0d dumps, expected %0d", c, published[c], expect_words[4*c][30:0]);
        errors++;
      end
      if (expect_words[4*c][31]) begin
        $display("channel %0d: last dump %s by the stop", c,
                 (published[c] == expect_words[4*c][30:0]) ? "published before" : "dropped");
      end
    end
    if (!open_ended) begin
      for (int c = 0; c < 4; c++) begin
        if (lost_lock[c] != expect_words[4*c + 1] || late[c] != expect_words[4*c + 2] ||
            rejected[c] != expect_words[4*c + 3]) begin
          $error("channel %0d: lost lock %0d late %0d rejected %0d, expected %0d %0d %0d", c,
                 lost_lock[c], late[c], rejected[c], expect_words[4*c + 1], expect_words[4*c + 2],
                 expect_words[4*c + 3]);
          errors++;
        end
      end

      // pull-in: after 20 dumps channel 0 is locked and has closed most of its offset
      if (!dump_at_20_lock) begin
        $error("channel 0 not in lock at dump 20");
        errors++;
      end
      if ($signed(truth[0] - dump_at_20_freq) > $signed((truth[0] - truth[1]) / 2) ||
          $signed(truth[0] - dump_at_20_freq) < 0) begin
        $error("channel 0 frequency %0d at dump 20, signal %0d, seed %0d", dump_at_20_freq,
               truth[0], truth[1]);
        errors++;
      end
      if (track_active || loop_busy) begin
        $error("tracking still active after the BIST");
        errors++;
      end

      if (gated_cycles == 0) begin
        $error("the loop gate never closed");
        errors++;
      end
    end

    $display("dumps %0d %0d %0d %0d, fetches %0d, loop gated for %0d cycles", published[0],
             published[1], published[2], published[3], fetches, gated_cycles);
    if (errors == 0) begin
      $display("PASS tb_track");
    end else begin
      $error("FAIL tb_track: %0d errors", errors);
    end
    $finish;
  end

endmodule
