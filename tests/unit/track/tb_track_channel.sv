module tb_track_channel;

  localparam int SAMPLES = 2805;
  localparam int SEEDS = 5;
  localparam int EXPECT_WORDS = 1 + 9 * 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.3475 clk = ~clk;

  logic [47:0] samples [SAMPLES];
  logic [31:0] seeds [SEEDS * 7];
  logic [31:0] code_words [256];
  logic [31:0] expect_words [EXPECT_WORDS];

  logic        smp_valid = 1'b0;
  logic [3:0]  smp_i = 4'd0;
  logic [3:0]  smp_q = 4'd0;
  logic [31:0] smp_count = 32'd0;
  logic        seed_accept = 1'b0;
  logic        stop = 1'b0;
  logic        seed_load = 1'b0;
  logic [12:0] seed_index = 13'd0;
  logic [8:0]  seed_words = 9'd0;
  logic [10:0] seed_length = 11'd0;
  logic [31:0] seed_start = 32'd0;
  logic        update_valid = 1'b0;
  logic [31:0] update_freq = 32'd0;
  logic [31:0] update_rate = 32'd0;
  logic        dump_valid;
  logic        dump_ack = 1'b0;
  logic [95:0] dump_data;
  logic [12:0] dump_code;
  logic        running;
  logic        armed;
  logic        active;
  logic        ev_seed_late;
  logic        code_req;
  logic [7:0]  code_addr;
  logic        code_ack = 1'b0;
  logic [31:0] code_rdata = 32'd0;

  track_channel dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .smp_valid    (smp_valid),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .smp_count    (smp_count),
    .bist_active  (1'b0),
    .seed_accept  (seed_accept),
    .stop         (stop),
    .seed_load    (seed_load),
    .seed_index   (seed_index),
    .seed_words   (seed_words),
    .seed_length  (seed_length),
    .seed_start   (seed_start),
    .update_valid (update_valid),
    .update_freq  (update_freq),
    .update_rate  (update_rate),
    .dump_valid   (dump_valid),
    .dump_ack     (dump_ack),
    .dump_data    (dump_data),
    .dump_code    (dump_code),
    .running      (running),
    .armed        (armed),
    .active       (active),
    .ev_seed_late (ev_seed_late),
    .code_req     (code_req),
    .code_addr    (code_addr),
    .code_ack     (code_ack),
    .code_rdata   (code_rdata)
  );

  int unsigned random_state = 32'd777;

  function automatic int unsigned next_random();
    random_state = random_state * 32'd1103515245 + 32'd12345;
    return (random_state >> 16) & 32'h7FFF;
  endfunction

  // REPLICA MEMORY
  int fetches = 0;

  initial begin
    forever begin
      @(posedge clk);
      if (rst_n && code_req) begin
        repeat ((next_random() % 15) + 2) @(posedge clk);
        #1;
        code_ack = 1'b1;
        code_rdata = code_words[code_addr];
        fetches++;
        @(posedge clk);
        #1;
        code_ack = 1'b0;
        code_rdata = 32'h5A5A5A5A;
      end
    end
  end

  // LOOP STAND-IN
  // Each dump is compared, acknowledged, and answered after a random delay with the next
  // F and a of the reference, which the channel must apply from sample M + 4.
  int errors = 0;
  int dumps = 0;
  int late_events = 0;

  always @(posedge clk) begin
    if (ev_seed_late) late_events++;
  end

  initial begin
    forever begin
      @(negedge clk);
      if (rst_n && dump_valid) begin
        int row;
        logic [31:0] got [7];
        row = 1 + 9 * dumps;
        for (int w = 0; w < 6; w++) begin
          got[w] = {16'd0, dump_data[95 - 16*w -: 16]};
        end
        got[6] = {19'd0, dump_code};
        if (dumps >= expect_words[0]) begin
          $error("unexpected dump %0d", dumps + 1);
          errors++;
        end else begin
          for (int w = 0; w < 7; w++) begin
            if (got[w] !== expect_words[row + w]) begin
              $error("dump %0d word %0d: got %h expected %h", dumps + 1, w, got[w],
                     expect_words[row + w]);
              errors++;
            end
          end
        end
        dump_ack = 1'b1;
        @(negedge clk);
        dump_ack = 1'b0;
        repeat (next_random() % 100) @(negedge clk);
        update_freq = expect_words[row + 7];
        update_rate = expect_words[row + 8];
        update_valid = 1'b1;
        @(negedge clk);
        update_valid = 1'b0;
        dumps++;
      end
    end
  end

  // SAMPLES AND SEEDS
  task automatic seed(input int k);
    seed_accept = 1'b1;
    @(negedge clk);
    seed_accept = 1'b0;
    repeat (20) @(negedge clk);
    seed_words = seeds[7*k + 1][8:0];
    seed_length = seeds[7*k + 2][10:0];
    seed_index = seeds[7*k + 3][12:0];
    seed_start = seeds[7*k + 4];
    update_freq = seeds[7*k + 5];
    update_rate = seeds[7*k + 6];
    seed_load = 1'b1;
    @(negedge clk);
    seed_load = 1'b0;
    seed_index = 13'h1FFF;
    seed_words = 9'h1FF;
    seed_start = 32'hDEADBEEF;
    seed_length = 11'h7FF;
  endtask

  initial begin
    int next_seed;
    $readmemh("stress_samples.hex", samples);
    $readmemh("stress_seeds.hex", seeds);
    $readmemh("stress_code.hex", code_words);
    $readmemh("stress_expect.hex", expect_words);

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    next_seed = 0;
    for (int n = 0; n < SAMPLES; n++) begin
      if (next_seed < SEEDS && seeds[7*next_seed] == n) begin
        repeat (100) @(negedge clk);
        seed(next_seed);
        next_seed++;
      end
      repeat (samples[n][47:40] - 1) @(negedge clk);
      smp_valid = 1'b1;
      smp_count = samples[n][39:8];
      smp_i = samples[n][7:4];
      smp_q = samples[n][3:0];
      @(negedge clk);
      smp_valid = 1'b0;
    end
    repeat (300) @(negedge clk);

    stop = 1'b1;
    @(negedge clk);
    stop = 1'b0;
    repeat (100) @(negedge clk);
    if (running || armed || active) begin
      $error("channel still active after stop");
      errors++;
    end
    if (dumps != expect_words[0]) begin
      $error("%0d dumps, expected %0d", dumps, expect_words[0]);
      errors++;
    end
    if (late_events != 0) begin
      $error("%0d late seeds, expected none", late_events);
      errors++;
    end

    $display("dumps %0d, fetches %0d", dumps, fetches);
    if (errors == 0) begin
      $display("PASS tb_track_channel");
    end else begin
      $error("FAIL tb_track_channel: %0d errors", errors);
    end
    $finish;
  end

endmodule
