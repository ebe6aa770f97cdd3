module tb_track_seed;

  localparam int CASES = 16;
  localparam int WORDS = 12;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        stop = 1'b0;
  logic [31:0] slice_freq;
  logic [31:0] bin_step;
  logic [3:0]  bin;
  logic [7:0]  hypothesis;
  logic [12:0] offset;
  logic [13:0] period;
  logic [31:0] reference_count;
  logic [31:0] start_count;
  logic [15:0] code_aid;
  logic        busy;
  logic        done;
  logic [31:0] freq;
  logic [31:0] rate;
  logic [12:0] index;
  logic [8:0]  words;

  logic [31:0] cases [CASES * WORDS];
  int errors = 0;

  always #4.3475 clk = ~clk;

  track_seed dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .stop            (stop),
    .slice_freq      (slice_freq),
    .bin_step        (bin_step),
    .bin             (bin),
    .hypothesis      (hypothesis),
    .offset          (offset),
    .period          (period),
    .reference_count (reference_count),
    .start_count     (start_count),
    .code_aid        (code_aid),
    .busy            (busy),
    .done            (done),
    .freq            (freq),
    .rate            (rate),
    .index           (index),
    .words           (words)
  );

  task automatic run_case(input int number, input logic [31:0] f_in, input logic [31:0] b_in,
                          input logic [3:0] k_in, input logic [7:0] h_in, input logic [12:0] o_in,
                          input logic [13:0] p_in, input logic [31:0] c1_in, input logic [31:0] ns_in,
                          input logic [15:0] aid_in, input logic [31:0] f_exp, input logic [31:0] a_exp,
                          input logic [12:0] i_exp);
    int cycles;
    @(negedge clk);
    slice_freq = f_in;
    bin_step = b_in;
    bin = k_in;
    hypothesis = h_in;
    offset = o_in;
    period = p_in;
    reference_count = c1_in;
    start_count = ns_in;
    code_aid = aid_in;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    slice_freq = 32'hDEADBEEF;
    bin_step = 32'hDEADBEEF;
    start_count = 32'hDEADBEEF;
    cycles = 1;
    while (!done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 200) begin
        $error("case %0d: no done after 200 cycles", number);
        errors++;
        return;
      end
    end
    if (freq !== f_exp || rate !== a_exp || index !== i_exp || words !== 9'(p_in >> 5)) begin
      $error("case %0d: got F %h a %h i %0d words %0d, expected F %h a %h i %0d", number,
             freq, rate, index, words, f_exp, a_exp, i_exp);
      errors++;
    end else begin
      $display("case %0d: F %h a %h i %0d in %0d cycles", number, freq, rate, index, cycles);
    end
  endtask

  initial begin
    $readmemh("seed_cases.hex", cases);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // worked by hand: F = 2^20 + 3 * 2^18, p = 110, E = 4000, delta = 0, i = 4110 mod 1024, a = 1834
    run_case(100, 32'h00100000, 32'd262144, 4'd3, 8'd10, 13'd100, 14'd1024, 32'd5000, 32'd9000,
             16'd16777, 32'd1835008, 32'd1834, 13'd14);

    for (int n = 0; n < CASES; n++) begin
      run_case(n, cases[WORDS*n], cases[WORDS*n+1], cases[WORDS*n+2][3:0], cases[WORDS*n+3][7:0],
               cases[WORDS*n+4][12:0], cases[WORDS*n+5][13:0], cases[WORDS*n+6], cases[WORDS*n+7],
               cases[WORDS*n+8][15:0], cases[WORDS*n+9], cases[WORDS*n+10], cases[WORDS*n+11][12:0]);
    end

    // a stop in mid-computation leaves the unit idle without done
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (10) @(negedge clk);
    stop = 1'b1;
    @(negedge clk);
    stop = 1'b0;
    repeat (100) begin
      @(negedge clk);
      if (done || busy) begin
        $error("seed unit active after stop");
        errors++;
        break;
      end
    end

    if (errors == 0) begin
      $display("PASS tb_track_seed");
    end else begin
      $error("FAIL tb_track_seed: %0d errors", errors);
    end
    $finish;
  end

endmodule
