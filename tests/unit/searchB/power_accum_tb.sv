// Unit testbench of power_accum: scaling, read-modify-write, saturation, window reads and the sort feed.
`timescale 1ns / 1ps

module power_accum_tb;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               job_start = 1'b0;
  logic               job_slice = 1'b0;
  logic [8:0]         job_base = 9'd0;
  logic               job_first = 1'b0;
  logic               job_last = 1'b0;
  logic [5:0]         cfg_power_shift = 6'd0;
  logic               job_busy;
  logic               job_done;
  logic               sat_event;
  logic               bin_valid = 1'b0;
  logic [3:0]         bin_index = 4'd0;
  logic [5:0]         bin_phase = 6'd0;
  logic               bin_last = 1'b0;
  logic signed [20:0] bin_real = '0;
  logic signed [20:0] bin_imag = '0;
  logic [3:0]         acc_men;
  logic [3:0]         acc_wen;
  logic [3:0]         acc_ren;
  logic [35:0]        acc_addr_flat;
  logic [63:0]        acc_din;
  logic [255:0]       acc_dout_flat;
  logic               acc_rd_req = 1'b0;
  logic [11:0]        acc_rd_addr = 12'd0;
  logic               acc_rd_ack;
  logic [31:0]        acc_rd_data;
  logic               sort_valid;
  logic [15:0]        sort_value;
  logic [12:0]        sort_hyp;

  power_accum dut (.*);

  always #4.3475 clk = ~clk;

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // MEMORY MODELS, TWO-CYCLE READ
  logic [63:0] memory [4][512];
  logic [63:0] reference [4][512];
  logic [63:0] read_stage [4];
  logic [3:0]  read_pending = 4'd0;
  logic [63:0] dout [4];
  int          write_count [4][512];
  int          first_leave [4][512];
  int          max_delay = 0;

  for (genvar m = 0; m < 4; m++) begin : g_dout
    assign acc_dout_flat[64 * m +: 64] = dout[m];
  end

  always @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      logic [8:0] address;
      address = acc_addr_flat[9 * m +: 9];
      read_pending[m] <= 1'b0;
      if (read_pending[m]) begin
        dout[m] <= read_stage[m];
      end
      if (acc_men[m]) begin
        if (acc_wen[m] == acc_ren[m]) begin
          $display("ERROR: macro %0d enabled with wen %0d ren %0d at cycle %0d", m, acc_wen[m], acc_ren[m], cycle);
          errors++;
        end
        if (acc_ren[m]) begin
          read_stage[m] <= memory[m][address];
          read_pending[m] <= 1'b1;
        end
        if (acc_wen[m]) begin
          memory[m][address] <= acc_din;
          write_count[m][address]++;
          if (cycle - first_leave[m][address] > max_delay) begin
            max_delay = cycle - first_leave[m][address];
          end
          if (cycle - first_leave[m][address] > 7 || cycle - first_leave[m][address] < 1) begin
            $display("ERROR: word %0d/%0d written %0d cycles after its first bin", m, address, cycle - first_leave[m][address]);
            errors++;
          end
        end
      end else if (acc_wen[m] || acc_ren[m]) begin
        $display("ERROR: macro %0d wen or ren without men", m);
        errors++;
      end
    end
  end

  // REFERENCE
  typedef struct {
    logic [15:0] value;
    logic [12:0] hyp;
  } sorted_t;

  sorted_t expected_feed [$];
  logic    expected_saturation;
  logic    seen_saturation;
  int      done_count = 0;

  task automatic reference_bin(input int slice, input int base, input int first, input int last, input int shift,
                               input int phase, input int index, input longint re, input longint im);
    longint power;
    longint value;
    longint total;
    int     hyp;
    int     m;
    int     lane;
    logic [8:0] address;
    logic [63:0] word;
    hyp = base + phase;
    if (hyp >= 256) begin
      return;
    end
    power = re * re + im * im;
    value = power >>> shift;
    if (value > 65535) begin
      value = 65535;
      expected_saturation = 1'b1;
    end
    m = index / 4;
    lane = index % 4;
    address = {slice[0], hyp[7:0]};
    word = reference[m][address];
    if (first != 0) begin
      total = value;
    end else begin
      total = longint'(word[16 * lane +: 16]) + value;
      if (total > 65535) begin
        total = 65535;
        expected_saturation = 1'b1;
      end
    end
    word[16 * lane +: 16] = 16'(total);
    reference[m][address] = word;
    if (last != 0) begin
      sorted_t entry;
      entry.value = 16'(total);
      entry.hyp = {slice[0], 4'(index), hyp[7:0]};
      expected_feed.push_back(entry);
    end
  endtask

  // SORT FEED AND STATUS CHECKS
  int feed_count = 0;

  always @(posedge clk) begin
    if (sort_valid) begin
      if (expected_feed.size() == 0) begin
        $display("ERROR: unexpected sort value %0d at cycle %0d", sort_value, cycle);
        errors++;
      end else begin
        sorted_t entry;
        entry = expected_feed.pop_front();
        if (entry.value != sort_value || entry.hyp != sort_hyp) begin
          if (errors < 30) begin
            $display("ERROR: sort feed %0d/%h, expected %0d/%h", sort_value, sort_hyp, entry.value, entry.hyp);
          end
          errors++;
        end
      end
      feed_count++;
    end
    if (sat_event) begin
      seen_saturation = 1'b1;
    end
    if (job_done) begin
      done_count++;
    end
  end

  // HOST WINDOW READS
  logic host_enable = 1'b0;
  int   host_reads = 0;

  initial begin
    forever begin
      @(negedge clk);
      if (host_enable && $urandom_range(3) == 0) begin
        logic [1:0]  m;
        logic [8:0]  address;
        logic        half;
        logic [63:0] earlier;
        int          start;
        m = 2'($urandom);
        address = ($urandom_range(1) != 0) ? {job_slice, 8'($urandom_range(40))} : 9'($urandom);
        half = 1'($urandom);
        acc_rd_req = 1'b1;
        acc_rd_addr = {m, address, half};
        earlier = memory[m][address];
        start = cycle;
        @(posedge clk iff acc_rd_ack);
        #1;
        if (cycle - start > 16) begin
          $display("ERROR: window read took %0d cycles", cycle - start);
          errors++;
        end
        if (acc_rd_data != earlier[32 * half +: 32] && acc_rd_data != memory[m][address][32 * half +: 32]) begin
          $display("ERROR: window read %0d/%0d/%0d gave %h, memory %h before %h", m, address, half, acc_rd_data,
                   memory[m][address], earlier);
          errors++;
        end
        host_reads++;
        @(negedge clk);
        acc_rd_req = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (acc_rd_ack && !acc_rd_req) begin
      $display("ERROR: ack without request");
      errors++;
    end
  end

  // STIMULUS
  function automatic logic signed [20:0] random_bin(input int style);
    case (style)
      0: return 21'($signed($urandom_range(2000)) - 1000);
      1: return 21'($urandom);
      2: return ($urandom_range(1) != 0) ? -21'sd1048576 : 21'sd1048575;
      default: return 21'($signed($urandom_range(40000)) - 20000);
    endcase
  endfunction

  task automatic run_job(input int slice, input int base, input int phases, input int first, input int last,
                         input int shift, input int style);
    int start;
    @(negedge clk);
    if (job_busy) begin
      $display("ERROR: job_busy high before job_start");
      errors++;
    end
    job_start = 1'b1;
    job_slice = slice[0];
    job_base = 9'(base);
    job_first = first[0];
    job_last = last[0];
    cfg_power_shift = 6'(shift);
    expected_saturation = 1'b0;
    seen_saturation = 1'b0;
    start = cycle;
    for (int m = 0; m < 4; m++) begin
      for (int a = 0; a < 512; a++) begin
        write_count[m][a] = 0;
      end
    end
    @(negedge clk);
    job_start = 1'b0;
    repeat (21) @(negedge clk);
    if (!job_busy) begin
      $display("ERROR: job_busy low during the job");
      errors++;
    end
    for (int k = 0; k < phases; k++) begin
      for (int b = 0; b < 16; b++) begin
        logic signed [20:0] re;
        logic signed [20:0] im;
        // style 4 clips only the hypotheses that are dropped
        re = random_bin((style == 4) ? ((base + k >= 256) ? 2 : 0) : style);
        im = random_bin((style == 4) ? ((base + k >= 256) ? 2 : 0) : style);
        bin_valid = 1'b1;
        bin_index = 4'(b);
        bin_phase = 6'(k);
        bin_last = (k == phases - 1) && (b == 15);
        bin_real = re;
        bin_imag = im;
        if (b % 4 == 0 && base + k < 256) begin
          first_leave[b / 4][{slice[0], 8'(base + k)}] = cycle;
        end
        reference_bin(slice, base, first, last, shift, k, b, re, im);
        @(negedge clk);
      end
    end
    bin_valid = 1'b0;
    bin_last = 1'b0;
    bin_real = '0;
    bin_imag = '0;
    @(posedge clk iff job_done);
    #1;
    if (cycle - start != 16 * phases + 29) begin
      $display("ERROR: job_done %0d cycles after job_start, expected %0d", cycle - start, 16 * phases + 29);
      errors++;
    end
    @(negedge clk);
    if (job_busy) begin
      $display("ERROR: job_busy high after job_done");
      errors++;
    end
    if (expected_feed.size() != 0) begin
      $display("ERROR: %0d sort values missing at job_done", expected_feed.size());
      errors++;
    end
    if (expected_saturation != seen_saturation) begin
      $display("ERROR: saturation %0d, expected %0d (shift %0d first %0d)", seen_saturation, expected_saturation, shift, first);
      errors++;
    end
    for (int m = 0; m < 4; m++) begin
      for (int a = 0; a < 512; a++) begin
        if (memory[m][a] != reference[m][a]) begin
          if (errors < 30) begin
            $display("ERROR: macro %0d word %0d holds %h, expected %h", m, a, memory[m][a], reference[m][a]);
          end
          errors++;
        end
        if (write_count[m][a] > 1) begin
          $display("ERROR: macro %0d word %0d written %0d times in one job", m, a, write_count[m][a]);
          errors++;
        end
        if (write_count[m][a] == 0 && a[8] == slice[0] && a[7:0] >= base && a[7:0] < base + phases) begin
          $display("ERROR: macro %0d word %0d not written", m, a);
          errors++;
        end
      end
    end
  endtask

  // A quiet bus must leave every macro disabled.
  always @(posedge clk) begin
    if (rst_n && !job_busy && !acc_rd_req && !acc_rd_ack && acc_men != 4'd0 && !host_enable) begin
      $display("ERROR: macro enabled while idle");
      errors++;
    end
  end

  initial begin
    for (int m = 0; m < 4; m++) begin
      for (int a = 0; a < 512; a++) begin
        memory[m][a] = {$urandom, $urandom};
        reference[m][a] = memory[m][a];
        first_leave[m][a] = 0;
      end
      dout[m] = '0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // first dwell of both slices, then accumulation without clipping
    run_job(0, 0, 32, 1, 0, 12, 0);
    run_job(1, 0, 32, 1, 0, 12, 3);
    run_job(0, 0, 32, 0, 0, 12, 0);
    run_job(1, 0, 32, 0, 0, 12, 3);

    // clipping by the scaling, by the add, and no clipping at the largest shift
    run_job(0, 32, 32, 1, 0, 20, 2);
    run_job(0, 32, 32, 0, 0, 30, 1);
    run_job(0, 32, 32, 0, 0, 26, 3);
    run_job(0, 32, 32, 0, 0, 63, 2);
    run_job(1, 32, 32, 1, 0, 0, 2);
    run_job(1, 64, 29, 1, 0, 0, 0);

    // hypotheses past 255 are dropped
    run_job(0, 240, 24, 1, 0, 10, 3);
    run_job(1, 232, 26, 0, 0, 10, 3);
    run_job(0, 232, 26, 1, 0, 8, 4);

    // last dwell with window reads running
    host_enable = 1'b1;
    run_job(0, 0, 32, 0, 1, 14, 3);
    run_job(0, 240, 24, 0, 1, 14, 3);
    run_job(1, 96, 32, 0, 1, 22, 1);
    for (int trial = 0; trial < 12; trial++) begin
      int phases;
      int base;
      phases = 24 + $urandom_range(8);
      base = $urandom_range(8) * phases;
      run_job($urandom_range(1), base, phases, $urandom_range(1), $urandom_range(1), $urandom_range(30), $urandom_range(3));
    end
    host_enable = 1'b0;
    repeat (30) @(negedge clk);

    if (done_count != 28) begin
      $display("ERROR: %0d job_done pulses, expected 28", done_count);
      errors++;
    end
    if (host_reads < 100) begin
      $display("ERROR: only %0d window reads", host_reads);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "power_accum_tb FAILED with %0d errors", errors);
    end
    $display("longest bin to write: %0d cycles from the bin's first clock edge", max_delay);
    $display("power_accum_tb PASSED, %0d jobs, %0d sorted values, %0d window reads", done_count, feed_count, host_reads);
    $finish;
  end

endmodule
