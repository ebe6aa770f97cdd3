// Self-checking bench of the search front half: sequencing, capture, rotation, correlation and partials.

module search_datapath_tb;

  parameter int NUM_PHASES = 32;
  parameter int LENGTH = 104;
  parameter int DWELLS = 2;
  parameter int SEQUENCE_TESTS = 1;
  parameter int PERIOD = 2016;
  parameter int OFFSET = 1900;

  localparam int GROUPS = (256 + NUM_PHASES - 1) / NUM_PHASES;
  localparam int PASSES = 2 * GROUPS;
  localparam int SAMPLE_GAP = 40;
  localparam logic [31:0] FREQ0 = 32'h0123_4567;
  localparam logic [31:0] FREQ1 = 32'hF00D_1234;
  localparam logic [15:0] AID = 16'd40000;
  localparam int PASS_CYCLES = (4 * LENGTH > 16 * NUM_PHASES) ? 4 * LENGTH : 16 * NUM_PHASES;
  localparam int SPACING = 16 * LENGTH + (PASSES * PASS_CYCLES) / SAMPLE_GAP + 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  int errors = 0;
  longint cycle_count = 0;
  always @(posedge clk) cycle_count <= cycle_count + 1;

  // SAMPLE SOURCE
  logic        smp_valid;
  logic [3:0]  smp_i;
  logic [3:0]  smp_q;
  logic [31:0] smp_count;
  logic        fe_reset_active = 1'b0;
  int          gap = 0;
  int          dropped = 0;
  logic [31:0] first_after_reset = '0;

  function automatic logic [7:0] sample_of(input logic [31:0] count);
    logic [31:0] mix;
    mix = count * 32'h9E37_79B1;
    mix = mix ^ (mix >> 15);
    return mix[7:0];
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_count <= '0;
      gap <= 0;
      {smp_i, smp_q} <= '0;
    end else begin
      smp_valid <= 1'b0;
      // The count runs on through a front-end reset, which drops the samples
      // during it and the first three after it
      if (fe_reset_active)
        dropped <= 3;
      if (gap == SAMPLE_GAP - 1) begin
        gap <= 0;
        {smp_i, smp_q} <= sample_of(smp_count + 32'd1);
        smp_count <= smp_count + 32'd1;
        if (!fe_reset_active && dropped == 0)
          smp_valid <= 1'b1;
        else if (!fe_reset_active)
          dropped <= dropped - 1;
        if (!fe_reset_active && dropped == 1)
          first_after_reset <= smp_count + 32'd2;
      end else begin
        gap <= gap + 1;
      end
    end
  end

  // REGISTER SETTINGS
  logic [10:0] cfg_search_l;
  logic [13:0] cfg_code_period;
  logic [12:0] cfg_phase_offset;
  logic [31:0] cfg_slice0_freq;
  logic [31:0] cfg_slice1_freq;
  logic [7:0]  cfg_dwells;
  logic [5:0]  cfg_power_shift = 6'd3;
  logic [15:0] cfg_code_aid;
  logic        cfg_capture_timed;
  logic [31:0] cfg_capture_at;
  logic [31:0] cfg_dwell_spacing;
  logic        search_start = 1'b0;
  logic        search_abort = 1'b0;
  logic        bist_active = 1'b0;
  logic        sat_event = 1'b0;

  // DUT WIRING
  logic        search_busy, capturing;
  logic [7:0]  cur_dwell;
  logic        ev_search_done, ev_search_aborted, ev_start_rejected, ev_capture_done, ev_capture_late, saturated;
  logic [31:0] list_c1, list_f0, list_f1, list_bin_step;
  logic [10:0] list_l;
  logic [13:0] list_p;
  logic [12:0] list_offset;
  logic        list_ok, list_clear, list_publish;
  logic        job_start, job_half, job_slice, job_first, job_last;
  logic [8:0]  job_base;
  logic [5:0]  job_phases, set_power_shift;
  logic        job_busy = 1'b0;
  logic        job_done = 1'b0;
  logic [31:0] set_slice0_freq, set_slice1_freq;
  logic        search_clear;
  logic        capture_req, capture_timed, capture_first, capture_done, capture_late, capture_busy;
  logic [31:0] capture_target, capture_count;
  logic [11:0] capture_words;
  logic        stream_read, stream_upper;
  logic [10:0] stream_addr;
  logic [6:0]  stream_ctrl, snap_ctrl, rot_ctrl;
  logic        feed_prepare, feed_ready, feed_idle;
  logic [12:0] feed_start;
  logic [13:0] feed_period;
  logic        drain_done;
  logic [31:0] snap_samples;
  logic [3:0]  snap_men, snap_wen, snap_ren;
  logic [8:0]  snap_addr;
  logic [63:0] snap_din;
  logic [255:0] snap_dout_flat;
  logic [19:0] rot_i_flat, rot_q_flat;
  logic [3:0]  window_nibble;
  logic [39:0] window_preload;
  logic [1:0]  window_offset;
  logic        window_shift, window_load;
  logic        part_wr_en, part_wr_half;
  logic [8:0]  part_wr_addr;
  logic [31:0] part_wr_data;
  logic        correlator_busy, code_busy;
  logic        part_rd_en = 1'b0;
  logic        part_rd_half = 1'b0;
  logic [8:0]  part_rd_addr = '0;
  logic [31:0] part_rd_data;
  logic        part0_men, part0_wen, part0_ren, part1_men, part1_wen, part1_ren;
  logic [8:0]  part0_addr, part1_addr;
  logic [31:0] part0_din, part1_din, part0_dout, part1_dout;
  logic        code_men, code_wen, code_ren;
  logic [7:0]  code_addr;
  logic [31:0] code_din, code_dout;
  logic        code_host_req = 1'b0;
  logic        code_host_we = 1'b0;
  logic [7:0]  code_host_addr = '0;
  logic [31:0] code_host_wdata = '0;
  int          host_waited;
  logic        code_host_ack;
  logic [31:0] code_host_rdata;
  logic [3:0]  code_ch_req;
  logic [31:0] code_ch_addr_flat;
  logic [3:0]  code_ch_ack;
  logic [31:0] code_rdata;

  search_ctrl #(.NUM_PHASES(NUM_PHASES)) u_search_ctrl (.*);

  snapshot_store u_snapshot_store (.*);

  carrier_rotator u_carrier_rotator (
    .clk, .rst_n, .search_clear, .snap_ctrl, .snap_samples,
    .slice0_freq(set_slice0_freq), .slice1_freq(set_slice1_freq),
    .rot_ctrl, .rot_i_flat, .rot_q_flat
  );

  correlator_array #(.NUM_PHASES(NUM_PHASES)) u_correlator_array (
    .clk, .rst_n, .search_clear, .rot_ctrl, .rot_i_flat, .rot_q_flat,
    .window_nibble, .window_preload, .window_offset, .window_shift, .window_load,
    .part_wr_en, .part_wr_half, .part_wr_addr, .part_wr_data, .drain_done, .busy(correlator_busy)
  );

  partial_store u_partial_store (.*);

  code_store #(.NUM_PHASES(NUM_PHASES)) u_code_store (.*, .busy(code_busy));

  for (genvar m = 0; m < 4; m++) begin : g_snap
    sram_model #(.WORDS(512), .WIDTH(64)) u_snap (
      .clk, .men(snap_men[m]), .wen(snap_wen[m]), .ren(snap_ren[m]), .addr(snap_addr),
      .din(snap_din), .dout(snap_dout_flat[64*m +: 64])
    );
  end

  sram_model #(.WORDS(512), .WIDTH(32)) u_part0 (
    .clk, .men(part0_men), .wen(part0_wen), .ren(part0_ren), .addr(part0_addr), .din(part0_din), .dout(part0_dout)
  );
  sram_model #(.WORDS(512), .WIDTH(32)) u_part1 (
    .clk, .men(part1_men), .wen(part1_wen), .ren(part1_ren), .addr(part1_addr), .din(part1_din), .dout(part1_dout)
  );
  sram_model #(.WORDS(256), .WIDTH(32)) u_code (
    .clk, .men(code_men), .wen(code_wen), .ren(code_ren), .addr(code_addr), .din(code_din), .dout(code_dout)
  );

  // REPLICA
  logic [31:0] replica [256];

  function automatic int chip_of(input int index);
    return replica[index / 32][index % 32] ? -1 : 1;
  endfunction

  // REFERENCE
  int cosine_table [16] = '{7, 6, 5, 3, 0, -3, -5, -6, -7, -6, -5, -3, 0, 3, 5, 6};
  int rot_i [16384];
  int rot_q [16384];
  int ref_dwell = -1;
  int ref_slice = -1;
  int period = PERIOD;
  int offset = OFFSET;
  int length = LENGTH;
  int dwells = DWELLS;
  int capture_at = 0;
  int spacing = SPACING;
  logic [31:0] freq [2] = '{FREQ0, FREQ1};

  function automatic int floor_shift3(input int value);
    return (value >= 0) ? value / 8 : -((-value + 7) / 8);
  endfunction

  function automatic int code_shift(input int dwell, input int slice);
    logic signed [127:0] product;
    logic signed [127:0] delta;
    longint elapsed;
    longint total;
    elapsed = longint'(32'((dwell - 1) * spacing));
    product = 128'(elapsed) * 128'(signed'(freq[slice])) * 128'(AID);
    delta = (product + (128'sd1 <<< 55)) >>> 56;
    total = elapsed + longint'(delta);
    return int'(((total % longint'(period)) + longint'(period)) % longint'(period));
  endfunction

  task automatic prepare_reference(input int dwell, input int slice);
    int first;
    logic [31:0] theta;
    first = capture_at + (dwell - 1) * spacing;
    theta = '0;
    for (int t = 0; t < 16 * length; t++) begin
      logic [7:0] s;
      int si, sq, c, sn, idx;
      s = sample_of(32'(first + t));
      si = int'(signed'(s[7:4]));
      sq = int'(signed'(s[3:0]));
      idx = int'(theta[31:28]);
      c = cosine_table[idx];
      sn = cosine_table[(idx + 12) % 16];
      rot_i[t] = floor_shift3(si * c + sq * sn + 4);
      rot_q[t] = floor_shift3(sq * c - si * sn + 4);
      theta = theta + freq[slice];
    end
    ref_dwell = dwell;
    ref_slice = slice;
  endtask

  function automatic logic [31:0] expected_partial(input int dwell, input int slice, input int hyp, input int j);
    int r;
    int sum_i;
    int sum_q;
    r = (offset + hyp + code_shift(dwell, slice)) % period;
    sum_i = 0;
    sum_q = 0;
    for (int t = j * length; t < (j + 1) * length; t++) begin
      int c;
      c = chip_of((r + t) % period);
      sum_i += rot_i[t] * c;
      sum_q += rot_q[t] * c;
    end
    return {16'(sum_i), 16'(sum_q)};
  endfunction

  // FFT STAND-IN
  // Reads a job the way the FFT does: phase by phase, j = 4a + b with b outer.
  int jobs_seen = 0;
  int jobs_in_search = 0;
  int read_mismatches = 0;
  int reads_checked = 0;
  logic check_partials = 1'b1;
  int   dump_file = 0;
  string dump_name;


  // Every signal of the stand-in changes at the falling edge, so cycle n below is
  // the n-th cycle after the one with job_start.
  initial begin
    forever begin
      @(negedge clk);
      if (job_start) begin
        automatic int dwell = jobs_in_search / PASSES + 1;
        automatic int pass = jobs_in_search % PASSES;
        automatic int slice = pass / GROUPS;
        automatic logic half = job_half;
        automatic logic [31:0] pipe_expected [$];
        automatic int pipe_place [$];
        automatic logic [8:0] base = job_base;
        if (job_busy) begin
          $error("job_start while job_busy");
          errors++;
        end
        if (job_half != 1'(pass) || job_slice != 1'(slice) || job_base != 9'((pass % GROUPS) * NUM_PHASES)
            || job_first != (dwell == 1) || job_last != (dwell == dwells) || job_phases != 6'(NUM_PHASES)) begin
          $error("job %0d fields: half %0d slice %0d base %0d first %0d last %0d", jobs_in_search, job_half,
                 job_slice, job_base, job_first, job_last);
          errors++;
        end
        if (check_partials && (ref_dwell != dwell || ref_slice != slice))
          prepare_reference(dwell, slice);
        jobs_seen++;
        jobs_in_search++;
        for (int cycle = 1; cycle <= 16 * NUM_PHASES + 33; cycle++) begin
          @(negedge clk);
          job_busy = (cycle <= 16 * NUM_PHASES + 32);
          job_done = (cycle == 16 * NUM_PHASES + 32);
          // Read n is on the port in cycle n + 1 and its data in cycle n + 3
          if (cycle <= 16 * NUM_PHASES) begin
            automatic int n = cycle - 1;
            automatic int k = n / 16;
            automatic int b = (n % 16) / 4;
            automatic int a = n % 4;
            automatic int j = 4 * a + b;
            part_rd_en = 1'b1;
            part_rd_half = half;
            part_rd_addr = {4'(j), 5'(k)};
            if (check_partials) begin
              pipe_expected.push_back(expected_partial(dwell, slice, int'(base) + k, j));
              pipe_place.push_back(16 * (int'(base) + k) + j);
            end
          end else begin
            part_rd_en = 1'b0;
          end
          if (cycle >= 3 && cycle <= 16 * NUM_PHASES + 2 && check_partials) begin
            automatic logic [31:0] want = pipe_expected.pop_front();
            automatic int place = pipe_place.pop_front();
            reads_checked++;
            if (dump_file != 0 && jobs_in_search <= PASSES * dwells)
              $fdisplay(dump_file, "partial %0d %0d %0d %0d %0d %0d %0d", capture_at + (dwell - 1) * spacing,
                        capture_at, slice, place / 16, place % 16, signed'(part_rd_data[31:16]), signed'(part_rd_data[15:0]));
            if (part_rd_data !== want) begin
              read_mismatches++;
              if (read_mismatches <= 10)
                $error("partial mismatch dwell %0d pass %0d read %0d: got %h want %h", dwell, pass, cycle - 3,
                       part_rd_data, want);
              errors++;
            end
          end
        end
      end
    end
  end

  // CHANNEL TRAFFIC
  // Four channels fetch replica words and check the data and the wait.
  logic channels_on = 1'b0;

  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic [7:0] addr;
    int         waited;
    int         pause;
    assign code_ch_addr_flat[8*c +: 8] = addr;
    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        code_ch_req[c] <= 1'b0;
        addr <= 8'(c * 37);
        waited <= 0;
        pause <= 5 + c;
      end else if (code_ch_req[c]) begin
        waited <= waited + 1;
        if (code_ch_ack[c]) begin
          if (code_rdata !== replica[addr]) begin
            $error("channel %0d word %0d: got %h want %h", c, addr, code_rdata, replica[addr]);
            errors++;
          end
          if (waited > 16) begin
            $error("channel %0d waited %0d cycles", c, waited);
            errors++;
          end
          code_ch_req[c] <= 1'b0;
          addr <= addr + 8'd53;
          pause <= 20 + 7 * c;
        end
      end else if (pause == 0) begin
        code_ch_req[c] <= channels_on;
        waited <= 0;
      end else begin
        pause <= pause - 1;
      end
    end
  end

  // EVENT COUNTS
  int count_done = 0, count_aborted = 0, count_rejected = 0, count_capture_done = 0, count_late = 0;
  int count_publish = 0, count_clear = 0;
  always @(posedge clk) begin
    count_done += int'(ev_search_done);
    count_aborted += int'(ev_search_aborted);
    count_rejected += int'(ev_start_rejected);
    count_capture_done += int'(ev_capture_done);
    count_late += int'(ev_capture_late);
    count_publish += int'(list_publish);
    count_clear += int'(list_clear);
  end

  // PASS TIMING
  longint pass_starts [$];
  longint capture_ends [$];
  longint job_ends [$];
  always @(posedge clk) begin
    if (stream_ctrl[1] && stream_ctrl[0])
      pass_starts.push_back(cycle_count);
    if (capture_done)
      capture_ends.push_back(cycle_count);
    if (job_done)
      job_ends.push_back(cycle_count);
  end

  // The working list is emptied with the first job of the last dwell, and
  // published in the cycle of the last job_done of the search
  always @(posedge clk) begin
    if (list_clear && !(job_start && job_last && job_base == 9'd0 && !job_slice)) begin
      $error("list_clear away from the first job of the last dwell");
      errors++;
    end
    if (list_publish && !(job_done && jobs_in_search == PASSES * dwells)) begin
      $error("list_publish away from the last job_done");
      errors++;
    end
  end

  // Both ports of one partial half in a cycle would collide in the single-port macro
  always @(posedge clk)
    if (part_wr_en && part_rd_en && part_wr_half == part_rd_half) begin
      $error("partial write and read on one half");
      errors++;
    end

  task automatic host_access(input logic write, input logic [7:0] addr, input logic [31:0] data);
    @(negedge clk);
    code_host_req = 1'b1;
    code_host_we = write;
    code_host_addr = addr;
    code_host_wdata = data;
    host_waited = 0;
    do begin
      @(posedge clk);
      host_waited++;
    end while (code_host_ack !== 1'b1);
    @(negedge clk);
    code_host_req = 1'b0;
    if (host_waited > 16) begin
      $error("host waited %0d cycles", host_waited);
      errors++;
    end
  endtask

  task automatic pulse_fe_reset();
    @(negedge clk);
    first_after_reset = '0;
    fe_reset_active = 1'b1;
    repeat (6 * SAMPLE_GAP) @(negedge clk);
    fe_reset_active = 1'b0;
  endtask

  task automatic pulse_start();
    @(negedge clk);
    jobs_in_search = 0;
    search_start = 1'b1;
    @(negedge clk);
    search_start = 1'b0;
  endtask

  task automatic configure(input int l, input int p, input int o, input int d, input logic timed, input int at);
    cfg_search_l = 11'(l);
    cfg_code_period = 14'(p);
    cfg_phase_offset = 13'(o);
    cfg_dwells = 8'(d);
    if (d != 0)
      dwells = d;
    cfg_slice0_freq = FREQ0;
    cfg_slice1_freq = FREQ1;
    cfg_code_aid = AID;
    cfg_capture_timed = timed;
    cfg_capture_at = 32'(at);
    cfg_dwell_spacing = 32'(spacing);
  endtask

  task automatic expect_count(input string name, input int got, input int want);
    if (got != want) begin
      $error("%s: %0d, expected %0d", name, got, want);
      errors++;
    end
  endtask

  // MAIN SEARCH
  initial begin
    automatic int rejected_before;
    for (int w = 0; w < 256; w++)
      replica[w] = 32'(w * 32'h2545_F491) ^ 32'(w * w * 32'h0001_0DCD) ^ 32'hA5C3_0F96;

    // Optional dump of every partial read, for a comparison with the reference model
    if ($value$plusargs("partials_dump=%s", dump_name)) begin
      dump_file = $fopen(dump_name, "w");
      $fdisplay(dump_file, "settings %0d %0d %0d %0d %0d %0d", LENGTH, PERIOD, OFFSET, FREQ0, FREQ1, AID);
      for (int w = 0; w < 256; w++)
        $fdisplay(dump_file, "replica %0d %0d", w, replica[w]);
    end
    configure(LENGTH, PERIOD, OFFSET, DWELLS, 1'b1, 0);
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // Replica through the host port, checked by reading back every word
    for (int w = 0; w < 256; w++)
      host_access(1'b1, 8'(w), replica[w]);
    for (int w = 0; w < 256; w++) begin
      host_access(1'b0, 8'(w), 32'd0);
      if (code_host_rdata !== replica[w]) begin
        $error("host read of word %0d: got %h want %h", w, code_host_rdata, replica[w]);
        errors++;
      end
    end
    channels_on = 1'b1;

    capture_at = int'(smp_count) + 100;
    configure(LENGTH, PERIOD, OFFSET, DWELLS, 1'b1, capture_at);
    pulse_start();
    @(posedge clk);
    expect_count("search_busy after start", int'(search_busy), 1);

    // A second start while the search runs is refused and changes nothing
    repeat (100) @(posedge clk);
    rejected_before = count_rejected;
    pulse_start();
    repeat (2) @(posedge clk);
    expect_count("start while busy refused", count_rejected - rejected_before, 1);

    wait (ev_search_done === 1'b1 || ev_search_aborted === 1'b1);
    @(posedge clk);
    repeat (5) @(posedge clk);
    expect_count("search done", count_done, 1);
    expect_count("search aborted", count_aborted, 0);
    expect_count("list_publish", count_publish, 1);
    expect_count("list_clear", count_clear, 1);
    expect_count("capture done events", count_capture_done, DWELLS);
    expect_count("jobs", jobs_seen, PASSES * DWELLS);
    expect_count("list_ok", int'(list_ok), 1);
    expect_count("list_bin_step", int'(list_bin_step), (1 << 28) / LENGTH);
    expect_count("list_c1", int'(list_c1), capture_at);
    expect_count("list_l", int'(list_l), LENGTH);
    expect_count("list_p", int'(list_p), PERIOD);
    expect_count("list_offset", int'(list_offset), OFFSET);
    expect_count("list_f0", int'(list_f0 == FREQ0), 1);
    expect_count("list_f1", int'(list_f1 == FREQ1), 1);
    expect_count("cur_dwell idle", int'(cur_dwell), 0);
    expect_count("reads checked", reads_checked, 16 * NUM_PHASES * PASSES * DWELLS);

    // Pass spacing and dwell length
    begin
      automatic longint expected_pass = longint'(PASS_CYCLES);
      automatic longint worst_pass = 0;
      automatic longint best_pass = 1 << 30;
      for (int d = 0; d < DWELLS; d++) begin
        automatic longint dwell_cycles;
        for (int q = 1; q < PASSES; q++) begin
          automatic longint spacing_cycles = pass_starts[d * PASSES + q] - pass_starts[d * PASSES + q - 1];
          if (spacing_cycles > worst_pass) worst_pass = spacing_cycles;
          if (spacing_cycles < best_pass) best_pass = spacing_cycles;
        end
        dwell_cycles = job_ends[(d + 1) * PASSES - 1] - capture_ends[d];
        $display("FIGURE dwell %0d cycles %0d (passes %0d x %0d, fill and last job %0d)", d + 1, dwell_cycles,
                 PASSES, expected_pass, dwell_cycles - PASSES * expected_pass);
        if (4 * LENGTH >= 16 * NUM_PHASES + 40 && dwell_cycles > PASSES * expected_pass + 64 + 16 * NUM_PHASES + 33) begin
          $error("dwell %0d takes %0d cycles", d + 1, dwell_cycles);
          errors++;
        end
        $display("FIGURE first pass starts %0d cycles after the capture", pass_starts[d * PASSES] - capture_ends[d]);
      end
      $display("FIGURE pass spacing %0d to %0d cycles (max(4L, 16N) = %0d)", best_pass, worst_pass, expected_pass);
      if (best_pass < expected_pass) begin
        $error("passes closer than max(4L, 16N)");
        errors++;
      end
      if (4 * LENGTH >= 16 * NUM_PHASES + 40 && worst_pass != expected_pass) begin
        $error("passes not back to back: %0d", worst_pass);
        errors++;
      end
    end

    if (dump_file != 0)
      $fclose(dump_file);
    dump_file = 0;
    if (SEQUENCE_TESTS != 0)
      sequence_tests();

    if (errors == 0)
      $display("PASS search_datapath_tb N=%0d L=%0d D=%0d", NUM_PHASES, LENGTH, DWELLS);
    else
      $error("FAIL search_datapath_tb N=%0d L=%0d D=%0d: %0d errors", NUM_PHASES, LENGTH, DWELLS, errors);
    $finish;
  end

  // START, ABORT AND REFUSAL RULES
  task automatic sequence_tests();
    automatic int rejected_before;
    automatic int aborted_before;
    automatic int late_before;
    automatic int done_before;
    automatic logic [31:0] kept_c1;

    kept_c1 = list_c1;

    // Settings out of range are refused
    configure(96, PERIOD, OFFSET, 1, 1'b0, 0);
    expect_refused("L below 104");
    configure(1032, PERIOD, OFFSET, 1, 1'b0, 0);
    expect_refused("L above 1024");
    configure(104, 224, 0, 1, 1'b0, 0);
    expect_refused("P below 256");
    configure(104, 8224, 0, 1, 1'b0, 0);
    expect_refused("P above 8192");
    configure(104, 256, 256, 1, 1'b0, 0);
    expect_refused("O not below P");
    configure(104, 256, 0, 0, 1'b0, 0);
    expect_refused("D of zero");

    // BIST refuses a start
    configure(104, PERIOD, OFFSET, 1, 1'b0, 0);
    bist_active = 1'b1;
    expect_refused("start during BIST");
    bist_active = 1'b0;

    // Host abort during the passes keeps the old list
    check_partials = 1'b0;
    aborted_before = count_aborted;
    done_before = count_done;
    configure(104, PERIOD, OFFSET, 1, 1'b0, 0);
    pulse_start();
    wait (capture_done === 1'b1);
    repeat (700) @(posedge clk);
    @(negedge clk);
    search_abort = 1'b1;
    @(negedge clk);
    search_abort = 1'b0;
    repeat (3) @(posedge clk);
    expect_count("abort event", count_aborted - aborted_before, 1);
    expect_count("busy after abort", int'(search_busy), 0);
    expect_count("list kept after abort", int'(list_c1 == kept_c1 && list_ok), 1);
    repeat (1200) @(posedge clk);
    expect_count("no publish after abort", count_done - done_before, 0);

    // A timed capture whose count has passed ends the search as late
    late_before = count_late;
    aborted_before = count_aborted;
    configure(104, PERIOD, OFFSET, 1, 1'b1, int'(smp_count) - 5);
    pulse_start();
    repeat (3 * SAMPLE_GAP) @(posedge clk);
    expect_count("capture late event", count_late - late_before, 1);
    expect_count("late aborts", count_aborted - aborted_before, 1);
    expect_count("busy after late", int'(search_busy), 0);

    // BIST during a capture aborts the search
    aborted_before = count_aborted;
    configure(104, PERIOD, OFFSET, 1, 1'b0, 0);
    pulse_start();
    repeat (500) @(posedge clk);
    bist_active = 1'b1;
    repeat (3) @(posedge clk);
    bist_active = 1'b0;
    expect_count("BIST abort", count_aborted - aborted_before, 1);
    expect_count("busy after BIST", int'(search_busy), 0);

    // A front-end reset discards a timed capture as late
    late_before = count_late;
    aborted_before = count_aborted;
    configure(104, PERIOD, OFFSET, 1, 1'b1, int'(smp_count) + 20);
    pulse_start();
    repeat (200 * SAMPLE_GAP) @(posedge clk);
    expect_count("timed capture running", int'(capturing), 1);
    pulse_fe_reset();
    repeat (3) @(posedge clk);
    expect_count("front-end reset late event", count_late - late_before, 1);
    expect_count("front-end reset aborts timed", count_aborted - aborted_before, 1);

    // Saturation is sticky and cleared by the next accepted start
    @(negedge clk);
    sat_event = 1'b1;
    @(negedge clk);
    sat_event = 1'b0;
    expect_count("saturated set", int'(saturated), 1);

    // An untimed capture restarts after a front-end reset, with a new first count,
    // and its partials are checked against that count
    check_partials = 1'b1;
    ref_dwell = -1;
    done_before = count_done;
    aborted_before = count_aborted;
    configure(LENGTH, PERIOD, OFFSET, 1, 1'b0, 0);
    wait (job_busy === 1'b0);
    pulse_start();
    repeat (2) @(posedge clk);
    expect_count("saturated cleared by start", int'(saturated), 0);
    repeat (300 * SAMPLE_GAP) @(posedge clk);
    pulse_fe_reset();
    wait (first_after_reset != 32'd0 && smp_count > first_after_reset);
    capture_at = int'(first_after_reset);
    wait (ev_search_done === 1'b1 || ev_search_aborted === 1'b1);
    repeat (3) @(posedge clk);
    expect_count("untimed search after front-end reset", count_done - done_before, 1);
    expect_count("no abort on untimed restart", count_aborted - aborted_before, 0);
    expect_count("list_c1 after restart", int'(list_c1), capture_at);
    expect_count("jobs after restart", jobs_in_search, PASSES);

    // A clean search after the aborts, with the partials checked again
    check_partials = 1'b1;
    ref_dwell = -1;
    done_before = count_done;
    capture_at = int'(smp_count) + 100;
    configure(LENGTH, PERIOD, OFFSET, 1, 1'b1, capture_at);
    wait (job_busy === 1'b0);
    pulse_start();
    wait (ev_search_done === 1'b1 || ev_search_aborted === 1'b1);
    repeat (3) @(posedge clk);
    expect_count("search after aborts", count_done - done_before, 1);
    expect_count("jobs after aborts", jobs_in_search, PASSES);
    expect_count("list_c1 after second search", int'(list_c1), capture_at);
  endtask


  task automatic expect_refused(input string name);
    automatic int earlier = count_rejected;
    pulse_start();
    repeat (3) @(posedge clk);
    expect_count(name, count_rejected - earlier, 1);
    expect_count({name, " leaves idle"}, int'(search_busy), 0);
  endtask

  initial begin
    #(64'd4_000_000_000);
    $error("timeout");
    $finish;
  end

endmodule
