// Self-checking top-level testbench of the chip, driving and reading the pads only.
`timescale 1ns / 1ps

module bowsprit_tb;

  // REGISTER MAP
  localparam logic [11:0] CHIP_ID       = 12'h000;
  localparam logic [11:0] CTRL          = 12'h001;
  localparam logic [11:0] STATUS        = 12'h002;
  localparam logic [11:0] IRQ_STATUS    = 12'h003;
  localparam logic [11:0] IRQ_MASK      = 12'h004;
  localparam logic [11:0] FE_CTRL       = 12'h005;
  localparam logic [11:0] LIVE_COUNT    = 12'h006;
  localparam logic [11:0] SEARCH_L      = 12'h008;
  localparam logic [11:0] CODE_PERIOD   = 12'h009;
  localparam logic [11:0] PHASE_OFFSET  = 12'h00A;
  localparam logic [11:0] SLICE0_FREQ   = 12'h00B;
  localparam logic [11:0] SLICE1_FREQ   = 12'h00C;
  localparam logic [11:0] DWELLS        = 12'h00D;
  localparam logic [11:0] POWER_SHIFT   = 12'h00E;
  localparam logic [11:0] CODE_AID      = 12'h00F;
  localparam logic [11:0] LIST_C1       = 12'h010;
  localparam logic [11:0] LIST_SETTINGS = 12'h011;
  localparam logic [11:0] TRACK_L       = 12'h012;
  localparam logic [11:0] LOOP_GAINS    = 12'h013;
  localparam logic [11:0] LOCK_THRESH   = 12'h014;
  localparam logic [11:0] AGC_CTRL      = 12'h015;
  localparam logic [11:0] AGC_LIMITS    = 12'h016;
  localparam logic [11:0] AGC_GAIN      = 12'h017;
  localparam logic [11:0] CAPTURE_MODE  = 12'h018;
  localparam logic [11:0] LIST_VALUE    = 12'h020;
  localparam logic [11:0] LIST_HYP      = 12'h028;
  localparam logic [11:0] CH_BASE       = 12'h040;

  // CTRL bits
  localparam logic [31:0] START          = 32'h1;
  localparam logic [31:0] ABORT          = 32'h2;
  localparam logic [31:0] FE_RESET       = 32'h4;
  localparam logic [31:0] MEM_LOST_CLEAR = 32'h8;

  // STATUS bits
  localparam logic [31:0] SEARCH_BUSY   = 32'h01;
  localparam logic [31:0] LIST_VALID    = 32'h02;
  localparam logic [31:0] SATURATED     = 32'h04;
  localparam logic [31:0] FE_RESET_BUSY = 32'h08;
  localparam logic [31:0] BIST_ACTIVE   = 32'h10;
  localparam logic [31:0] MEM_LOST      = 32'h20;
  localparam logic [31:0] CAPTURING     = 32'h40;

  // IRQ_STATUS bits
  localparam logic [31:0] SEARCH_DONE         = 32'h00001;
  localparam logic [31:0] SEARCH_ABORTED      = 32'h00002;
  localparam logic [31:0] START_REJECTED      = 32'h00004;
  localparam logic [31:0] CODE_WRITE_REJECTED = 32'h00008;
  localparam logic [31:0] BIST_DONE           = 32'h00010;
  localparam logic [31:0] CAPTURE_DONE        = 32'h00020;
  localparam logic [31:0] CAPTURE_LATE        = 32'h00040;
  localparam logic [31:0] CH_LOST_LOCK        = 32'h00F00;
  localparam logic [31:0] SEED_LATE           = 32'h0F000;
  localparam logic [31:0] SEED_REJECTED       = 32'hF0000;
  localparam logic [31:0] ALL_EVENTS          = 32'hFFF7F;

  // Channel register offsets
  localparam int CH_CTRL   = 0;
  localparam int CH_START  = 1;
  localparam int CH_STATUS = 2;
  localparam int CH_DUMPS  = 3;
  localparam int CH_FREQ   = 4;
  localparam int CH_RATE   = 5;
  localparam int CH_CODE   = 6;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST  = 4'b1000;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h1B05A001;

  // PADS
  logic       clk;
  logic       rst_n;
  wire        spi_sck;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        spi_miso;
  wire        irq;
  logic       sample_clk;
  wire  [3:0] trx_i;
  wire  [3:0] trx_q;
  wire  [4:0] trx_agc;
  logic       tck;
  wire        tms;
  wire        tdi;
  wire        tdo;
  logic       tdo_seen;                // tdo as the jtag host takes it
  wire        trst_n;
  logic       test_mode;
  logic       scan_en;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;

  bowsprit dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .sample_clk (sample_clk),
    .trx_i      (trx_i),
    .trx_q      (trx_q),
    .trx_agc    (trx_agc),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .trst_n     (trst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  spi_host spi (
    .clk   (clk),
    .rst_n (rst_n),
    .sck   (spi_sck),
    .cs_n  (spi_cs_n),
    .mosi  (spi_mosi),
    .miso  (spi_miso)
  );

  jtag_host jtag (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo_seen)
  );

  assign tdo_seen = tdo;

  trx_source source (
    .sample_clk (sample_clk),
    .rst_n      (rst_n),
    .trx_i      (trx_i),
    .trx_q      (trx_q)
  );

  // CLOCKS
  real     clk_period;
  real     sample_period;
  real     tck_period;
  longint  clk_edges;
  realtime clk_rise_time;
  realtime sample_rise_time;

  initial begin
    clk_period = 8.695;
    sample_period = 38.461;
    tck_period = 100.0;
    if ($value$plusargs("period_ns=%f", clk_period))
      $display("clk period %0.3f ns", clk_period);
    clk = 1'b0;
    sample_clk = 1'b0;
    tck = 1'b0;
    clk_edges = 0;
    clk_rise_time = 0.0;
    sample_rise_time = 0.0;
  end

  // Each clock starts at its own offset, so the three are asynchronous.
  // clk_held stops clk low, as a board does that gates the core clock.
  bit clk_held;

  initial begin
    #(1.3);
    forever begin
      #(clk_period / 2.0);
      if (clk_held && !clk)
        @(negedge clk_held);
      clk = ~clk;
    end
  end

  initial begin
    #(7.1);
    forever begin
      #(sample_period / 2.0);
      sample_clk = ~sample_clk;
    end
  end

  // tck runs only in the runs that use the TAP; it stops low in the others to save
  // simulation time, as a board does without a tester. tck_held stops it low in a run.
  bit tck_running;
  bit tck_held;

  initial begin
    #(23.0);
    if (tck_running)
      forever begin
        #(tck_period / 2.0);
        if (tck_held && !tck)
          @(negedge tck_held);
        tck = ~tck;
      end
  end

  always @(posedge clk) begin
    clk_edges++;
    clk_rise_time = $realtime;
  end

  always @(posedge sample_clk)
    sample_rise_time = $realtime;

  // RESULT BOOKKEEPING
  string   test_name;
  int      seed;
  int      errors;
  realtime watchdog_ns;
  bit      checks_on;                  // pad checks armed after the first reset
  bit      verbose;
  int      capture_count;
  bit      stim_required;              // the case stimulus must still be playing

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: %0.3f ns %s: %s", $realtime, test_name, message);
    if (errors + spi.errors + jtag.errors > 30) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endtask

  task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected)
      fail($sformatf("%s: expected %08h, seen %08h", what, expected, seen));
  endtask

  task automatic expect_bits(input string what, input logic [31:0] seen, input logic [31:0] mask,
                             input logic [31:0] expected);
    if ((seen & mask) !== (expected & mask))
      fail($sformatf("%s: expected %08h under mask %08h, seen %08h", what, expected & mask, mask, seen));
  endtask

  // PAD CHECKS
  // irq is registered on clk, and both outputs are 0 while rst_n is low.
  always @(irq) begin
    if (checks_on && rst_n && $realtime != clk_rise_time)
      fail("irq changed away from a rising edge of clk");
  end

  always @(negedge rst_n) begin
    #1ps;
    if (checks_on && irq !== 1'b0)
      fail("irq not 0 in reset");
  end

  logic [4:0] agc_expected;            // manual gain while the AGC is disabled
  int         agc_violations;
  bit         agc_enabled;
  bit         fe_resetting;

  always @(trx_agc) begin
    if (checks_on && rst_n && $realtime != sample_rise_time)
      fail("trx_agc changed away from a rising edge of sample_clk");
    if (checks_on && rst_n && !agc_enabled && trx_agc !== agc_expected && !(fe_resetting && trx_agc === 5'd16)) begin
      agc_violations++;
      if (agc_violations == 1)
        fail($sformatf("trx_agc %0d while the AGC is disabled with manual gain %0d (later cases counted at the end)",
                       trx_agc, agc_expected));
    end
    // the move from the old manual gain to the one written with the enable is no step
    if (checks_on && rst_n && agc_enabled && !fe_resetting && trx_agc !== agc_level)
      agc_step_seen();
  end

  // AGC WINDOWS
  // With the AGC on, the gain word moves by one step at most at the end of each window of
  // 1,024 pushed samples. The first window starts at the enable, or after a front-end
  // reset once its three dropped samples have passed. Positions are raw sample counts.
  localparam longint AGC_WINDOW = 16 * 1024;
  localparam longint AGC_EARLY = 24;   // raw samples a step may come before its nominal place
  localparam longint AGC_LATE = 24;    // and after it

  logic [4:0] agc_level;               // gain word after the last step
  int         agc_direction;           // step that the limits force: -1, +1, or 0 for either
  longint     agc_first_end;           // nominal end of the first window
  int         agc_steps;               // steps since the window start
  int         agc_windows;             // windows whose step was seen or whose end passed
  int         agc_reset_misses;        // front-end resets with the AGC on that left another gain than 16

  function automatic longint agc_window_end(input int window);
    return agc_first_end + longint'(window) * AGC_WINDOW;
  endfunction

  task automatic agc_step_seen();
    longint position;
    int     window;
    position = source.raw_next;
    window = int'((position - agc_first_end + AGC_WINDOW / 2) / AGC_WINDOW);
    if (position < agc_first_end - AGC_EARLY || position < agc_window_end(window) - AGC_EARLY ||
        position > agc_window_end(window) + AGC_LATE)
      fail($sformatf("trx_agc moved to %0d at raw sample %0d, %0d from the end of its window (first window ends at %0d)",
                     trx_agc, position, position - agc_window_end(window), agc_first_end));
    else if (window < agc_windows)
      fail($sformatf("trx_agc stepped twice in window %0d", window));
    if (trx_agc !== agc_level + 5'd1 && trx_agc !== agc_level - 5'd1)
      fail($sformatf("trx_agc moved from %0d to %0d, not one step", agc_level, trx_agc));
    else if (agc_direction != 0 && trx_agc !== 5'(int'(agc_level) + agc_direction))
      fail($sformatf("trx_agc moved from %0d to %0d against its limits", agc_level, trx_agc));
    if (agc_direction != 0 && window != agc_windows)
      fail($sformatf("trx_agc stepped in window %0d, %0d windows after its last step", window, window - agc_windows));
    agc_level = trx_agc;
    agc_steps++;
    agc_windows = window + 1;
  endtask

  // With a forced direction, every window that has surely ended has stepped, up to the limit.
  task automatic agc_check_steps(input string what);
    longint position;
    int     ended;
    position = source.raw_next;
    if (!agc_enabled || agc_direction == 0 || position < agc_first_end + AGC_LATE)
      return;
    ended = int'((position - agc_first_end - AGC_LATE) / AGC_WINDOW) + 1;
    if (ended > agc_windows && !(agc_direction < 0 && agc_level == 5'd0) && !(agc_direction > 0 && agc_level == 5'd31))
      fail($sformatf("%s: trx_agc %0d after %0d steps in %0d ended windows", what, trx_agc, agc_steps, ended));
  endtask

  // A window starts at the enable, from the manual gain, and after every front-end
  // reset, from the reset gain of 16.
  task automatic agc_restart(input longint first_samples, input logic [4:0] start_gain);
    agc_level = start_gain;
    agc_first_end = source.raw_next + 16 * first_samples;
    agc_steps = 0;
    agc_windows = 0;
  endtask

  // SPI ACCESS
  logic [31:0] write_words [0:1023];
  logic [31:0] read_words [0:1023];
  logic [7:0]  last_status;
  logic [31:0] irq_mask_value;

  task automatic spi_write(input logic [2:0] space, input logic [11:0] address, input int count);
    spi.tx_bytes[0] = {1'b0, space, address[11:8]};
    spi.tx_bytes[1] = address[7:0];
    for (int n = 0; n < 4 * count; n++)
      spi.tx_bytes[2 + n] = write_words[n >> 2][8 * (3 - (n & 3)) +: 8];
    spi.start(2 + 4 * count, -1, 0);
    spi.finish();
  endtask

  // A read frame checks its status byte: 1010 0 B S W.
  task automatic spi_read(input logic [2:0] space, input logic [11:0] address, input int count);
    spi.tx_bytes[0] = {1'b1, space, address[11:8]};
    spi.tx_bytes[1] = address[7:0];
    for (int n = 0; n < 1 + 4 * count; n++)
      spi.tx_bytes[2 + n] = 8'h00;
    spi.start(3 + 4 * count, -1, 0);
    spi.finish();
    last_status = spi.rx_bytes[2];
    if (last_status[7:3] !== 5'b10100)
      fail($sformatf("status byte %08b, expected 10100BSW", last_status));
    for (int n = 0; n < 4 * count; n++)
      read_words[n >> 2][8 * (3 - (n & 3)) +: 8] = spi.rx_bytes[3 + n];
  endtask

  // A frame of raw bytes, cut after a number of bits, or expected to be ignored.
  task automatic spi_raw(input int bytes, input int cut, input bit quiet);
    spi.start(bytes, cut, quiet);
    spi.finish();
  endtask

  // The gain word may reach the pads before the frame ends, so its expectation is set first.
  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    if (address == AGC_CTRL) begin
      agc_check_steps("AGC_CTRL written");
      agc_enabled = value[8];
      if (value[8])
        agc_restart(1024, value[4:0]);
      else
        agc_expected = value[4:0];
    end
    if (address == AGC_LIMITS)
      agc_direction = (value[27:16] == 12'd0) ? -1 : (value[11:0] > 12'd2048) ? 1 : 0;
    write_words[0] = value;
    spi_write(3'd0, address, 1);
    if (address == IRQ_MASK)
      irq_mask_value = value;
    if (address == AGC_CTRL && value[8])
      agc_restart(1024, value[4:0]);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    spi_read(3'd0, address, 1);
    value = read_words[0];
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    expect_equal($sformatf("%s (register %03h)", what, address), value, expected);
  endtask

  // INTERRUPTS
  logic [31:0] events_seen;            // every event read and cleared so far
  logic [31:0] events_allowed;         // events that may come without a test asking for them
  longint      irq_rise_edge;
  realtime     irq_rise_time;

  always @(posedge irq) begin
    irq_rise_edge = clk_edges;
    irq_rise_time = $realtime;
  end

  // Reads IRQ_STATUS, checks irq against status and mask, and clears what was read.
  task automatic service_irq(output logic [31:0] status);
    logic [31:0] again;
    reg_read(IRQ_STATUS, status);
    if ((status & irq_mask_value) != 0 && irq !== 1'b1)
      fail($sformatf("irq low with IRQ_STATUS %05h and IRQ_MASK %05h", status, irq_mask_value));
    if ((status & ~ALL_EVENTS) != 0)
      fail($sformatf("IRQ_STATUS has unlisted bits: %08h", status));
    if ((status & ~events_allowed) != 0)
      fail($sformatf("unexpected interrupt events %05h", status & ~events_allowed));
    if (verbose)
      $display("%0.3f ns: IRQ_STATUS %05h, sample %0d", $realtime, status, current_block());
    events_seen |= status;
    if (status & CAPTURE_DONE)
      capture_count++;
    if (status & (SEARCH_DONE | SEARCH_ABORTED | CAPTURE_LATE))
      events_allowed &= ~(SEARCH_DONE | CAPTURE_DONE);
    if (status != 0) begin
      reg_write(IRQ_STATUS, status);
      repeat (4) @(posedge clk);
      if (irq === 1'b1) begin
        reg_read(IRQ_STATUS, again);
        if ((again & irq_mask_value) == 0)
          fail($sformatf("irq high with IRQ_STATUS %05h and IRQ_MASK %05h", again, irq_mask_value));
      end
    end
  endtask

  // A START that the bench expects to be accepted; its done events are then allowed.
  task automatic start_search(input logic [31:0] control);
    events_seen &= ~(SEARCH_DONE | CAPTURE_DONE | SEARCH_ABORTED | CAPTURE_LATE);
    events_allowed |= SEARCH_DONE | CAPTURE_DONE;
    reg_write(CTRL, control);
  endtask

  // Waits for every bit of wanted among the events, polling irq every microsecond.
  task automatic wait_events(input logic [31:0] wanted, input realtime timeout_ns, input string what);
    logic [31:0] status;
    realtime deadline;
    deadline = $realtime + timeout_ns;
    while ((events_seen & wanted) != wanted) begin
      if ($realtime > deadline) begin
        reg_read(STATUS, status);
        fail($sformatf("timeout waiting for %s (events %05h, seen %05h, STATUS %08h)", what, wanted, events_seen, status));
        return;
      end
      if (irq === 1'b1)
        service_irq(status);
      else
        #1us;
    end
  endtask

  // CASE FILES
  string       case_dir;
  logic [31:0] hex_words [0:16383];
  logic [31:0] config_words [0:63];
  logic [31:0] code_words [0:255];
  logic [31:0] list_hyp [0:1][0:7];
  logic [31:0] list_value [0:1][0:7];
  logic [31:0] acc_address [0:1][0:1023];
  logic [31:0] acc_value [0:1][0:1023];
  int          acc_count [0:1];
  logic [31:0] c1_expected [0:1];
  logic [31:0] track_words [0:8191];
  logic [31:0] track_status [0:2047];
  int          lost_expected;          // channels whose loss of lock the model predicts
  int          track_dumps;            // dumps a channel in the track file
  int          config_count;
  logic [31:0] saturated_expected [0:1];

  task automatic read_hex(input string path, input bit required, output int count);
    int fd;
    string line;
    logic [31:0] value;
    count = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      if (required)
        fail($sformatf("case file %s missing", path));
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() < 1 || line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h", value) == 1) begin
        if (count < 16384)
          hex_words[count] = value;
        count++;
      end
    end
    $fclose(fd);
  endtask

  task automatic load_case(input string name);
    int count;
    case_dir = {"tests/cases/", name, "/"};
    read_hex({case_dir, "config.hex"}, 1, config_count);
    for (int n = 0; n < 64; n++)
      config_words[n] = (n < config_count) ? hex_words[n] : 32'h0;
    read_hex({case_dir, "code.hex"}, 1, count);
    for (int n = 0; n < 256; n++)
      code_words[n] = (n < count) ? hex_words[n] : 32'h0;
    for (int s = 0; s < 2; s++) begin
      read_hex({case_dir, (s == 0) ? "list.hex" : "list2.hex"}, s == 0, count);
      for (int e = 0; e < 8; e++)
        list_hyp[s][e] = (e < count) ? hex_words[e] : 32'hx;
      read_hex({case_dir, (s == 0) ? "list_value.hex" : "list2_value.hex"}, s == 0, count);
      for (int e = 0; e < 8; e++)
        list_value[s][e] = (e < count) ? hex_words[e] : 32'hx;
      read_hex({case_dir, (s == 0) ? "acc.hex" : "acc2.hex"}, 0, count);
      acc_count[s] = count / 2;
      if (acc_count[s] != int'(config_words[32 + s]))
        fail($sformatf("acc file %0d has %0d pairs, the configuration %0d", s, acc_count[s], config_words[32 + s]));
      if (acc_count[s] > 1024) begin
        fail($sformatf("acc file %0d has %0d pairs, more than 1024", s, acc_count[s]));
        acc_count[s] = 1024;
      end
      for (int n = 0; n < acc_count[s]; n++) begin
        acc_address[s][n] = hex_words[2 * n];
        acc_value[s][n] = hex_words[2 * n + 1];
      end
    end
    read_hex({case_dir, "c1.hex"}, 1, count);
    c1_expected[0] = hex_words[0];
    c1_expected[1] = (count > 1) ? hex_words[1] : 32'hx;
    read_hex({case_dir, "sat.hex"}, 1, count);
    saturated_expected[0] = (count > 0) ? hex_words[0] : 32'h0;
    saturated_expected[1] = (count > 1) ? hex_words[1] : 32'h0;
    track_dumps = int'(config_words[27]);
    read_hex({case_dir, "track.hex"}, track_dumps > 0, count);
    if (count != 32 * track_dumps)
      fail($sformatf("track.hex has %0d words for K = %0d", count, track_dumps));
    for (int n = 0; n < 8192; n++)
      track_words[n] = (n < count) ? hex_words[n] : 32'h0;
    read_hex({case_dir, "track_status.hex"}, track_dumps > 0, count);
    for (int n = 0; n < 2048; n++)
      track_status[n] = (n < count) ? hex_words[n] : 32'h0;
    lost_expected = 0;
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < track_dumps; k++)
        if (track_status[2 * (c * track_dumps + k) + 1][9])
          lost_expected |= 1 << c;
    source.load({case_dir, "stim.hex"});
  endtask

  function automatic logic [31:0] cfg(input int index);
    return config_words[index];
  endfunction

  // STIMULUS TIME
  // Count n of a decimated sample is the stimulus line n.
  task automatic wait_block(input longint block);
    wait_raw(16 * block);
  endtask

  // Waits on the stimulus are event controls on raw_next, never wait(). The simulator
  // resumes a process blocked in wait() at every evaluation of every time step.
  task automatic wait_raw(input longint raw);
    while (source.raw_next < raw)
      @(source.raw_next);
  endtask

  function automatic longint current_block();
    return source.raw_next >>> 4;
  endfunction

  // POWER-UP
  // The board asserts trst_n at power-up; rst_n is released between sample_clk edges.
  task automatic power_up(input bit with_trst);
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'h0;
    if (with_trst)
      jtag.trst_n = 1'b0;
    else
      jtag.trst_n = 1'b1;
    #(150.0 + real'($urandom % 40));
    if (with_trst)
      jtag.pulse_trst(1.0);
    @(posedge sample_clk);
    #(sample_period / 2.0);
    rst_n = 1'b1;
    checks_on = 1;
    repeat (4) @(posedge clk);
    irq_mask_value = 32'h0;
    events_seen = 32'h0;
  endtask

  // Asserts rst_n for width_ns; the bookkeeping of reset values follows. A frame may
  // begin 100 ns after the release, which is where the next one then begins.
  task automatic chip_reset(input realtime width_ns, input bit settle = 1);
    agc_check_steps("rst_n");
    rst_n = 1'b0;
    agc_enabled = 0;
    agc_expected = 5'd16;
    #(width_ns);
    rst_n = 1'b1;
    irq_mask_value = 32'h0;
    if (settle)
      #100ns;
  endtask

  // SEARCH HELPERS
  task automatic load_code(input int words);
    for (int n = 0; n < words; n++)
      write_words[n] = code_words[n];
    spi_write(3'd1, 12'h000, words);
  endtask

  task automatic check_code(input int words);
    spi_read(3'd1, 12'h000, words);
    for (int n = 0; n < words; n++)
      if (read_words[n] !== code_words[n])
        fail($sformatf("replica word %0d reads %08h, written %08h", n, read_words[n], code_words[n]));
  endtask

  // Writes the search settings 0x08 to 0x0F and the capture timing of search s.
  task automatic set_search(input int s);
    write_words[0] = (s == 0) ? cfg(0) : cfg(20);
    write_words[1] = cfg(1);
    write_words[2] = (s == 0) ? cfg(2) : cfg(30);
    write_words[3] = cfg(3);
    write_words[4] = cfg(4);
    write_words[5] = (s == 0) ? cfg(5) : cfg(21);
    write_words[6] = (s == 0) ? cfg(6) : cfg(31);
    write_words[7] = cfg(7);
    spi_write(3'd0, SEARCH_L, 8);
    write_words[0] = 32'h1;
    write_words[1] = (s == 0) ? cfg(23) : cfg(25);
    write_words[2] = (s == 0) ? cfg(24) : cfg(26);
    spi_write(3'd0, CAPTURE_MODE, 3);
  endtask

  task automatic set_tracking();
    write_words[0] = cfg(8);
    write_words[1] = cfg(9);
    write_words[2] = cfg(10);
    spi_write(3'd0, TRACK_L, 3);
  endtask

  task automatic check_list(input int s, input string what);
    logic [31:0] value;
    logic [31:0] period;
    logic [31:0] length;
    spi_read(3'd0, LIST_VALUE, 16);
    for (int e = 0; e < 8; e++) begin
      if (list_hyp[s][e][31] === 1'b0) begin
        if (read_words[8 + e][31] !== 1'b0)
          fail($sformatf("%s: LIST_HYP[%0d] %08h valid, expected empty", what, e, read_words[8 + e]));
        continue;
      end
      if (read_words[e] !== {16'h0, list_value[s][e][15:0]})
        fail($sformatf("%s: LIST_VALUE[%0d] %08h, expected %08h", what, e, read_words[e], list_value[s][e]));
      if (read_words[8 + e] !== (list_hyp[s][e] & 32'h80001FFF))
        fail($sformatf("%s: LIST_HYP[%0d] %08h, expected %08h", what, e, read_words[8 + e], list_hyp[s][e]));
    end
    reg_read(LIST_C1, value);
    expect_equal({what, ": LIST_C1"}, value, c1_expected[s]);
    period = cfg(1);
    length = (s == 0) ? cfg(0) : cfg(20);
    reg_read(LIST_SETTINGS, value);
    expect_equal({what, ": LIST_SETTINGS"}, value, {2'b00, period[13:5], 10'd0, length[10:3], 3'd0});
  endtask

  task automatic check_acc(input int s, input string what);
    for (int n = 0; n < acc_count[s]; n++) begin
      spi_read(3'd2, acc_address[s][n][11:0], 1);
      if (last_status[0] !== 1'b0)
        fail($sformatf("%s: window refused outside the BIST", what));
      if (read_words[0] !== acc_value[s][n])
        fail($sformatf("%s: accumulation %03h reads %08h, expected %08h", what, acc_address[s][n][11:0],
                       read_words[0], acc_value[s][n]));
    end
  endtask

  // Starts search s at its block and waits for SEARCH_DONE.
  task automatic run_search(input int s, input string what);
    logic [31:0] value;
    set_search(s);
    wait_block((s == 0) ? cfg(11) : cfg(22));
    if (current_block() >= longint'((s == 0) ? cfg(23) : cfg(25)) - 4)
      fail($sformatf("%s: the bench reached START too late for CAPTURE_AT", what));
    start_search(START);
    reg_read(STATUS, value);
    expect_bits({what, ": STATUS after START"}, value, SEARCH_BUSY, SEARCH_BUSY);
    wait_events(SEARCH_DONE, 30ms, what);
    events_seen &= ~(SEARCH_DONE | CAPTURE_DONE);
    reg_read(STATUS, value);
    expect_bits({what, ": STATUS after SEARCH_DONE"}, value, SEARCH_BUSY | LIST_VALID | SATURATED | CAPTURING | 32'hFF0000,
                LIST_VALID | (saturated_expected[s][0] ? SATURATED : 32'h0));
  endtask

  // TRACKING CHECKS
  int          seeded_mask;
  logic [31:0] lock_threshold;

  // Settings kept with a list, as the seed arithmetic takes them.
  typedef struct {
    logic [31:0] length;
    logic [31:0] period;
    logic [31:0] offset;
    logic [31:0] freq0;
    logic [31:0] freq1;
    logic [31:0] c1;
  } list_settings_t;

  typedef struct {
    logic [31:0] freq;
    logic [31:0] rate;
    logic [12:0] index;
  } seed_t;

  function automatic list_settings_t case_list(input int s);
    list_settings_t kept;
    kept.length = (s == 0) ? cfg(0) : cfg(20);
    kept.period = cfg(1);
    kept.offset = (s == 0) ? cfg(2) : cfg(30);
    kept.freq0 = cfg(3);
    kept.freq1 = cfg(4);
    kept.c1 = c1_expected[s];
    return kept;
  endfunction

  function automatic logic [31:0] seed_freq(input list_settings_t kept, input logic [31:0] hyp);
    logic [31:0] length;
    logic [31:0] bin_step;
    logic [31:0] bin;
    length = {kept.length[31:3], 3'd0};
    bin_step = 32'h1000_0000 / length;
    bin = {{28{hyp[11]}}, hyp[11:8]};
    return (hyp[12] ? kept.freq1 : kept.freq0) + bin * bin_step;
  endfunction

  // Code Doppler over E samples, (E F CODE_AID + 2^55) >>> 56, in wide integers.
  function automatic logic signed [127:0] seed_drift(input logic [31:0] elapsed, input logic [31:0] freq,
                                                     input logic [15:0] code_aid);
    logic signed [127:0] product;
    product = $signed({{96{freq[31]}}, freq}) * $signed({96'd0, elapsed}) * $signed({112'd0, code_aid});
    return (product + (128'sd1 <<< 55)) >>> 56;
  endfunction

  function automatic seed_t seed_expected(input list_settings_t kept, input logic [31:0] hyp,
                                          input logic [31:0] start, input logic [15:0] code_aid);
    seed_t seed;
    logic [31:0] period;
    logic [31:0] elapsed;
    logic signed [127:0] index;
    logic signed [127:0] rate;
    period = {18'd0, kept.period[13:5], 5'd0};
    seed.freq = seed_freq(kept, hyp);
    elapsed = start - kept.c1;
    index = $signed({96'd0, 32'((kept.offset[12:0] + hyp[7:0]) % period)}) + $signed({96'd0, elapsed}) +
            seed_drift(elapsed, seed.freq, code_aid);
    index = index % $signed({96'd0, period});
    if (index < 0)
      index += $signed({96'd0, period});
    seed.index = 13'(index);
    rate = ($signed({{96{seed.freq[31]}}, seed.freq}) * $signed({112'd0, code_aid})) >>> 24;
    seed.rate = 32'(rate);
    return seed;
  endfunction

  // Right after a seed has been taken the channel shows no dump, the seeded carrier
  // word, rate and code index, and the entry with a miss count of 0.
  task automatic check_seed_registers(input int c, input seed_t seed, input string what);
    spi_read(3'd0, CH_BASE + 16 * c + CH_DUMPS, 4);
    expect_equal($sformatf("%s: channel %0d CH_DUMPS after its seed", what, c), read_words[0], 32'h0);
    expect_equal($sformatf("%s: channel %0d CH_FREQ after its seed", what, c), read_words[1], seed.freq);
    expect_equal($sformatf("%s: channel %0d CH_RATE after its seed", what, c), read_words[2], seed.rate);
    expect_equal($sformatf("%s: channel %0d CH_CODE after its seed", what, c), read_words[3], {19'd0, seed.index});
  endtask

  task automatic check_seed(input int c, input int entry, input seed_t seed, input string what);
    logic [31:0] value;
    check_seed_registers(c, seed, what);
    reg_read(CH_BASE + 16 * c + CH_STATUS, value);
    expect_bits($sformatf("%s: channel %0d CH_STATUS after its seed", what, c), value, 32'hFF72,
                {16'h0, 5'd0, 3'(entry), 1'b0, 3'd0, 4'b0010});
  endtask

  task automatic seed_channels();
    wait_block(cfg(29));
    for (int c = 0; c < 4; c++) begin
      if (cfg(12 + c) == 32'hFFFFFFFF)
        continue;
      reg_write(CH_BASE + 16 * c + CH_START, cfg(16 + c));
      reg_write(CH_BASE + 16 * c + CH_CTRL, {25'd0, cfg(12 + c)[2:0], 4'b0001});
      seeded_mask |= 1 << c;
    end
    lock_threshold = cfg(10);
    for (int c = 0; c < 4; c++)
      if (seeded_mask[c])
        check_seed(c, int'(cfg(12 + c)), seed_expected(case_list(0), list_hyp[0][cfg(12 + c)], cfg(16 + c), cfg(7)),
                   "case seed");
  endtask

  // Dumps the model has published by the time the pads reach a sample. A dump whose last
  // sample is M is published before sample M + 4 is used, so by the time sample M + 6
  // is being formed, and never before sample M is complete.
  function automatic int dumps_done(input int c, input longint block, input int margin);
    int done;
    done = 0;
    for (int k = 0; k < track_dumps; k++)
      if (longint'(track_status[2 * (c * track_dumps + k)]) + margin <= block)
        done = k + 1;
    return done;
  endfunction

  // Compares the dump registers of channel c with the model, at whatever dump they hold,
  // and that dump with the time of the read.
  task automatic check_channel(input int c, output int dump, output bit in_lock, output bit modelled);
    logic [31:0] dumps_first;
    logic [31:0] dumps_again;
    logic [31:0] status_value;
    logic [31:0] expected_status;
    int          base;
    longint      first_block;
    longint      last_block;
    int          fewest;
    int          most;
    dump = -1;
    in_lock = 0;
    modelled = 0;
    first_block = current_block();
    for (int attempt = 0; attempt < 3; attempt++) begin
      first_block = current_block();
      spi_read(3'd0, CH_BASE + 16 * c + CH_DUMPS, 8);
      dumps_first = read_words[0];
      for (int n = 0; n < 8; n++)
        hex_words[n] = read_words[n];
      reg_read(CH_BASE + 16 * c + CH_STATUS, status_value);
      reg_read(CH_BASE + 16 * c + CH_DUMPS, dumps_again);
      if (dumps_again == dumps_first)
        break;
    end
    last_block = current_block();
    if (dumps_again != dumps_first) begin
      fail($sformatf("channel %0d dump counter never held still", c));
      return;
    end
    dump = dumps_first;
    fewest = dumps_done(c, first_block, 6);
    most = dumps_done(c, last_block, 1);
    if (dump < fewest || (most < track_dumps && dump > most))
      fail($sformatf("channel %0d shows dump %0d while the pads went from sample %0d to %0d, the model expects %0d to %0d",
                     c, dump, first_block, last_block, fewest, most));
    if (dump == 0 || dump > track_dumps)
      return;
    base = (c * track_dumps + dump - 1) * 8;
    for (int n = 0; n < 8; n++)
      if (hex_words[n] !== track_words[base + n])
        fail($sformatf("channel %0d dump %0d word %0d (register %02h): %08h, expected %08h", c, dump, n,
                       CH_BASE + 16 * c + CH_DUMPS + n, hex_words[n], track_words[base + n]));
    expected_status = track_status[2 * (c * track_dumps + dump - 1) + 1];
    in_lock = expected_status[8];
    modelled = 1;
    expect_bits($sformatf("channel %0d CH_STATUS at dump %0d", c, dump), status_value, 32'h73,
                {25'd0, expected_status[2:0], 2'b00, in_lock, 1'b1});
  endtask

  task automatic check_channels(input string what);
    int dump;
    bit in_lock;
    bit modelled;
    logic [31:0] status;
    for (int c = 0; c < 4; c++) begin
      if (seeded_mask[c])
        check_channel(c, dump, in_lock, modelled);
      if (irq === 1'b1)
        service_irq(status);
    end
  endtask

  // JTAG HELPERS
  logic [63:0] jtag_out;
  logic [3:0]  ir_captured;

  task automatic mbist_read(output logic [12:0] value);
    jtag.scan_ir(IR_MBIST, ir_captured);
    jtag.scan_dr(13, 64'h0, jtag_out);
    value = jtag_out[12:0];
  endtask

  task automatic mbist_start();
    jtag.scan_ir(IR_MBIST, ir_captured);
    jtag.scan_dr(13, 64'h1, jtag_out);
  endtask

  // Polls the MBIST register until done, and checks that every macro passed.
  task automatic mbist_wait_pass(input string what);
    logic [12:0] value;
    realtime deadline;
    deadline = $realtime + 600us;
    value = 13'h0;
    while (value[0] !== 1'b1 && $realtime < deadline) begin
      #20us;
      jtag.scan_dr(13, 64'h0, jtag_out);
      value = jtag_out[12:0];
    end
    if (value[0] !== 1'b1)
      fail({what, ": MBIST never reported done"});
    else if (value[12:1] !== 12'hFFE)
      fail($sformatf("%s: MBIST register %04h, expected every pass bit set and running clear", what, value));
  endtask

  // COMMON SET-UP
  int code_words_used;

  task automatic setup_case(input string name);
    logic [31:0] value;
    load_case(name);
    code_words_used = cfg(1)[13:5];
    if (code_words_used == 0 || code_words_used > 256)
      code_words_used = 256;
    reg_read(CHIP_ID, value);
    expect_equal("CHIP_ID", value, 32'hB05A0001);
    events_allowed = 32'h0;
    reg_write(IRQ_MASK, ALL_EVENTS);
    load_code(code_words_used);
  endtask

  // Channel checks run between other work until the stimulus reaches a block.
  task automatic track_until(input longint block, input realtime every);
    logic [31:0] status;
    realtime next_check;
    next_check = $realtime;
    while (current_block() < block) begin
      if (irq === 1'b1)
        service_irq(status);
      else if ($realtime >= next_check) begin
        check_channels("tracking");
        next_check = $realtime + every;
      end else
        #2us;
    end
  endtask

  function automatic int last_seed_count();
    int latest;
    latest = 0;
    for (int c = 0; c < 4; c++)
      if (cfg(12 + c) != 32'hFFFFFFFF && int'(cfg(16 + c)) > latest)
        latest = int'(cfg(16 + c));
    return latest;
  endfunction

  // Expected in-lock mask from the model at the last dump each channel reached.
  task automatic check_lock_bits(input string what);
    logic [31:0] value;
    int dump;
    bit in_lock;
    bit modelled;
    logic [3:0] expected;
    logic [3:0] known;
    expected = 4'h0;
    known = 4'h0;
    for (int c = 0; c < 4; c++)
      if (seeded_mask[c]) begin
        check_channel(c, dump, in_lock, modelled);
        expected[c] = in_lock;
        known[c] = modelled;
      end
    reg_read(STATUS, value);
    expect_bits({what, ": STATUS running and in-lock bits"}, value, {16'h0, 4'hF, known, 8'h00},
                {16'h0, 4'(seeded_mask), expected, 8'h00});
  endtask

  // The register may lag the live count by one sample.
  task automatic check_live_count(input string what);
    logic [31:0] value;
    longint first;
    longint last;
    first = current_block();
    reg_read(LIVE_COUNT, value);
    last = current_block();
    if (longint'(value) > last || longint'(value) < first - 1)
      fail($sformatf("%s: LIVE_COUNT %0d while the stimulus went from sample %0d to %0d during the read",
                     what, value, first, last));
  endtask

  // RUN: LIVE COUNT
  // The live count runs past 2^21 decimated samples, where bit 21 of its Gray code
  // first rises, while clk is held. Only the sample clock then toggles, so the run is
  // short. The register is read again once clk runs.
  task automatic run_live();
    longint last_block;
    power_up(0);
    reg_write(FE_CTRL, 32'h1);
    check_live_count("live count with the front end on");
    clk_held = 1;
    last_block = (longint'(1) << 21) + 40;
    #(real'(16 * last_block) * sample_period);
    clk_held = 0;
    repeat (8) @(posedge clk);
    check_live_count("live count past 2^21 decimated samples");
  endtask

  // RUN: WORKLOAD (DR-3)
  // Four channels track while a search of two dwells runs at L = 1,024; the second
  // dwell, from the end of its capture to its last write, is the measured window.
  task automatic run_workload();
    logic [31:0] status;
    logic [31:0] value;
    longint      window_start_edge;
    longint      window_end_edge;
    realtime     window_start;
    realtime     window_end;
    longint      rise_edge;
    realtime     rise_time;
    realtime     next_check;
    power_up(1);
    setup_case("workload");
    stim_required = 1;
    set_tracking();
    run_search(0, "search 1");
    check_list(0, "search 1");
    seed_channels();
    set_search(1);
    wait_block(cfg(22));
    start_search(START);
    capture_count = 0;
    window_start_edge = -1;
    window_end_edge = -1;
    window_start = 0.0;
    window_end = 0.0;
    next_check = $realtime + 200us;
    while ((events_seen & SEARCH_DONE) == 0 && $realtime < watchdog_ns) begin
      if (irq === 1'b1) begin
        rise_edge = irq_rise_edge;
        rise_time = irq_rise_time;
        service_irq(status);
        if (status & CAPTURE_DONE) begin
          reg_read(STATUS, value);
          if (capture_count == 2) begin
            window_start_edge = rise_edge;
            window_start = rise_time;
          end
          if (value[23:16] != capture_count[7:0] && !(capture_count == 2 && value[0] == 0))
            fail($sformatf("STATUS dwell %0d after capture %0d", value[23:16], capture_count));
        end
        if (status & SEARCH_DONE) begin
          window_end_edge = rise_edge;
          window_end = rise_time;
        end
      end else if ($realtime >= next_check) begin
        check_channels("search 2");
        next_check = $realtime + 1ms;
      end else
        #1us;
    end
    if (capture_count != 2)
      fail($sformatf("%0d captures in a search of two dwells", capture_count));
    if (window_start_edge < 0 || window_end_edge < 0)
      fail("the second dwell was not bounded by CAPTURE_DONE and SEARCH_DONE");
    else begin
      $display("FIGURE grid_cycles %0d", window_end_edge - window_start_edge);
      $display("FIGURE window_start_ns %0d", longint'(window_start));
      $display("FIGURE window_end_ns %0d", longint'(window_end) + 1);
    end
    reg_read(STATUS, value);
    expect_bits("STATUS after search 2", value, SEARCH_BUSY | LIST_VALID | SATURATED | CAPTURING,
                LIST_VALID | (saturated_expected[1][0] ? SATURATED : 32'h0));
    check_list(1, "search 2");
    check_acc(1, "search 2");
    check_lock_bits("after search 2");
  endtask

  // RUN: SHORT (DR-2, DR-8)
  // A search at L = 128, seeds after an idle gap, then a second short search while
  // four channels track at their own TRACK_L, which must leave them in lock.
  task automatic run_short();
    logic [31:0] value;
    power_up(1);
    setup_case("short");
    stim_required = 1;
    set_tracking();
    run_search(0, "search 1");
    check_list(0, "search 1");
    reg_read(STATUS, value);
    expect_bits("STATUS in the gap before the seeds", value, 32'hFFFF5D, LIST_VALID);
    seed_channels();
    check_acc(0, "search 1");
    track_until(longint'(cfg(22)), 300us);
    set_search(1);
    wait_block(cfg(22));
    start_search(START);
    while ((events_seen & SEARCH_DONE) == 0) begin
      track_until(current_block() + 200, 200us);
      if (current_block() > longint'(cfg(35)) + 200) begin
        reg_read(STATUS, value);
        fail($sformatf("search 2 did not end by count %0d: STATUS %08h", cfg(35) + 200, value));
        break;
      end
    end
    // The last modelled dump ends 300 samples before the stimulus, so the reads
    // below may run past its end.
    release_stimulus();
    check_list(1, "search 2");
    check_acc(1, "search 2");
    check_lock_bits("after search 2");
    track_until(last_dump_count() - 400, 300us);
    check_lock_bits("end of run");
  endtask

  function automatic longint last_dump_count();
    longint latest;
    latest = 0;
    for (int c = 0; c < 4; c++)
      if (cfg(12 + c) != 32'hFFFFFFFF && track_dumps > 0 &&
          longint'(track_status[2 * (c * track_dumps + track_dumps - 1)]) > latest)
        latest = longint'(track_status[2 * (c * track_dumps + track_dumps - 1)]);
    return latest;
  endfunction

  // The track run stops 150 samples after the last loss of lock the model predicts.
  function automatic longint tracking_end();
    longint last_loss;
    last_loss = -1;
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < track_dumps; k++)
        if (track_status[2 * (c * track_dumps + k) + 1][9] && longint'(track_status[2 * (c * track_dumps + k)]) > last_loss)
          last_loss = longint'(track_status[2 * (c * track_dumps + k)]);
    if (last_loss < 0 || last_loss + 150 > last_dump_count() - 400)
      return last_dump_count() - 400;
    return last_loss + 150;
  endfunction

  // RUN: IDLE (DR-5)
  // Nothing runs and no frame is sent inside the window. The AGC is then started with the
  // front end off and on, and an untimed START over SPI wakes the chip after a stop.
  task automatic run_idle();
    logic [31:0] value;
    realtime idle_start;
    power_up(1);
    setup_case("short");
    stim_required = 1;
    set_search(0);
    reg_read(STATUS, value);
    expect_bits("STATUS before idle", value, 32'hFFFF7F, 32'h0);
    #10us;
    idle_start = $realtime;
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    #300us;
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    if (irq !== 1'b0)
      fail("irq raised in idle");
    if (trx_agc !== 5'd16)
      fail($sformatf("trx_agc %0d in idle", trx_agc));
    reg_read(STATUS, value);
    expect_bits("STATUS after idle", value, 32'hFFFF7F, 32'h0);
    agc_start_gain();
    search_after_strobe_stop("search after idle");
    check_list(0, "search after idle");
    check_acc(0, "search after idle");
  endtask

  // FRONT-END GATE: AGC START AND HELD SAMPLES
  // Waits so that a register write begun on return acts, at the 48th rising edge of
  // spi_sck, offset_ns after the sample_clk edge that registers raw sample raw.
  task automatic wait_write_slot(input longint raw, input realtime offset_ns);
    if (source.raw_next > raw - 255)
      fail($sformatf("the bench reached raw sample %0d too late for a write at raw sample %0d", source.raw_next, raw));
    wait_raw(raw - 255);
    #(256.0 * sample_period - spi.setup_ns - 47.0 * (spi.low_ns + spi.high_ns) + offset_ns);
  endtask

  task automatic check_agc_start(input logic [4:0] gain, input string what);
    logic [31:0] value;
    repeat (64) @(posedge sample_clk);
    if (trx_agc !== gain)
      fail($sformatf("%s: trx_agc %0d with the AGC enabled from manual gain %0d", what, trx_agc, gain));
    reg_read(AGC_GAIN, value);
    expect_equal({what, ": AGC_GAIN"}, value, {27'd0, gain});
  endtask

  // The front end is left on.
  task automatic agc_start_gain();
    // gain written before the enable, gate closed since rst_n
    reg_write(AGC_CTRL, 32'h07);
    repeat (12) @(posedge sample_clk);
    if (trx_agc !== 5'd7)
      fail($sformatf("trx_agc %0d with manual gain 7", trx_agc));
    reg_write(AGC_CTRL, 32'h107);
    check_agc_start(5'd7, "AGC enabled with the front end off since rst_n");
    reg_write(FE_CTRL, 32'h1);
    check_agc_start(5'd7, "front end started with the AGC enabled");

    // gain written with the enable, gate open
    reg_write(AGC_CTRL, 32'h0F);
    repeat (2000) @(posedge clk);
    reg_write(AGC_CTRL, 32'h105);
    check_agc_start(5'd5, "AGC enabled with a new manual gain, front end on");
    reg_write(AGC_CTRL, 32'h10);
  endtask

  // The running front end is stopped so that its gate closes right after a decimation
  // strobe. Only the last stop before the START can leave a held sample, because any
  // later opening of the gate writes it, so the stop is placed rather than swept.
  task automatic search_after_strobe_stop(input string what);
    logic [31:0] value;
    longint      count_at_start;
    reg_write(CAPTURE_MODE, 32'h0);

    // stop in the middle of the window that closes the gate at the strobe edge
    wait_write_slot(16 * (longint'(cfg(23)) - 43), 2.0 * clk_period);
    reg_write(FE_CTRL, 32'h0);

    // untimed START 40 samples later, in the middle of the window whose first pushed
    // sample after the wake-up is the search's CAPTURE_AT
    wait_write_slot(16 * (longint'(cfg(23)) - 3) + 7, sample_period / 2.0);
    start_search(START);
    count_at_start = current_block();
    wait_events(SEARCH_DONE, 30ms, what);
    events_seen &= ~(SEARCH_DONE | CAPTURE_DONE);
    reg_read(STATUS, value);
    expect_bits({what, ": STATUS after SEARCH_DONE"}, value, SEARCH_BUSY | LIST_VALID | CAPTURING, LIST_VALID);
    reg_read(LIST_C1, value);
    if (longint'(value) < count_at_start || longint'(value) > count_at_start + 4)
      fail($sformatf("%s: C_1 %0d with the live count at %0d when START was written", what, value, count_at_start));
  endtask

  // RUN: TRACK (DR-8, DR-22)
  // Tracking alone after an idle gap; the model's channel 3 loses its signal and its lock.
  // Directed seeds follow once the model's part is checked.
  task automatic run_track();
    logic [31:0] value;
    power_up(1);
    setup_case("track");
    stim_required = 1;
    set_tracking();
    run_search(0, "search");
    check_list(0, "search");
    reg_read(STATUS, value);
    expect_bits("STATUS in the gap before the seeds", value, 32'hFFFF5D, LIST_VALID);
    seed_channels();
    check_acc(0, "search");
    events_allowed |= lost_expected << 8;

    // AGC stepping down, one step a window, while the front end runs
    reg_write(AGC_LIMITS, 32'h0000_0000);
    reg_write(AGC_CTRL, 32'h0000_0110);
    wait_block(last_seed_count() + 8);
    $display("FIGURE track_start_ns %0d", longint'($realtime));
    track_until(tracking_end(), 250us);
    $display("FIGURE track_end_ns %0d", longint'($realtime));
    release_stimulus();
    check_lock_bits("end of tracking");
    reg_read(AGC_GAIN, value);
    if (value[4:0] !== trx_agc || value[31:5] != 0)
      fail($sformatf("AGC_GAIN %08h, trx_agc %0d", value, trx_agc));
    agc_check_steps("end of tracking");
    if (agc_steps == 0)
      fail($sformatf("AGC gain %0d did not step down with AGC_HIGH = 0", value[4:0]));
    if (((events_seen >> 8) & 4'hF) != lost_expected)
      fail($sformatf("CH_LOST_LOCK seen for channels %04b, the model expects %04b",
                     (events_seen >> 8) & 4'hF, lost_expected[3:0]));

    // The front end stays on while the channels stop and start below, so the AGC
    // windows run on.
    reg_write(FE_CTRL, 32'h1);
    seeds_during_next_search();
    late_seeds();
    reseeds_over_pending_dumps();
    seeds_across_list_swap();
  endtask

  // DIRECTED SEEDS
  // An elapsed count E that puts E F CODE_AID just below a rounding step of the code
  // Doppler, so that an error of one unit in F CODE_AID moves the seeded code index.
  // With F CODE_AID = 2^z X, X odd, that is E X = 2^(55-z) - r modulo 2^(56-z) with
  // r 2^z <= E.
  function automatic logic [31:0] rounding_elapsed(input logic [31:0] freq, input logic [15:0] code_aid,
                                                   input longint least);
    logic signed [127:0] product;
    longint unsigned odd;
    longint unsigned inverse;
    longint unsigned candidate;
    longint unsigned modulus;
    int zeros;
    product = $signed({{96{freq[31]}}, freq}) * $signed({112'd0, code_aid});
    if (product == 0)
      return 32'h0;
    zeros = 0;
    while (product[zeros] == 1'b0)
      zeros++;
    modulus = 64'd1 << (56 - zeros);
    odd = 64'(product >>> zeros);
    inverse = odd;
    repeat (6)
      inverse = inverse * (64'd2 - odd * inverse);
    for (longint r = 1; r <= 4096; r++) begin
      candidate = (((64'd1 << (55 - zeros)) - 64'(r)) * inverse) & (modulus - 64'd1);
      while (modulus <= 64'h8000_0000 && (candidate < 64'(least) || candidate < (64'(r) << zeros)))
        candidate += modulus;
      if (candidate >= 64'(least) && candidate >= (64'(r) << zeros) && candidate < 64'h7F00_0000)
        return 32'(candidate);
    end
    return 32'h0;
  endfunction

  function automatic bit drift_at_step(input logic [31:0] elapsed, input logic [31:0] freq, input logic [15:0] code_aid);
    logic signed [127:0] product;
    product = $signed({{96{freq[31]}}, freq}) * $signed({112'd0, code_aid});
    return ((product * $signed({96'd0, elapsed}) + (128'sd1 <<< 55)) >>> 56) !=
           (((product + 128'sd1) * $signed({96'd0, elapsed}) + (128'sd1 <<< 55)) >>> 56);
  endfunction

  // DR-22: a seed taken while the next search runs with other settings uses the
  // settings kept with the list.
  task automatic seeds_during_next_search();
    list_settings_t kept;
    seed_t          seed;
    logic [31:0]    value;
    logic [31:0]    elapsed;
    logic [31:0]    start;
    logic [31:0]    plain_start;
    int             entry;
    kept = case_list(0);

    // the next search, configured with another length, offset and slice words
    write_words[0] = kept.length + 32'd64;
    spi_write(3'd0, SEARCH_L, 1);
    write_words[0] = (kept.offset + 32'd517) % kept.period;
    write_words[1] = kept.freq0 ^ 32'h0135_79BD;
    write_words[2] = kept.freq1 + 32'h0246_8ACE;
    spi_write(3'd0, PHASE_OFFSET, 3);
    reg_write(CAPTURE_MODE, 32'h0);
    events_allowed |= SEARCH_ABORTED;
    start_search(START);
    reg_read(STATUS, value);
    expect_bits("DR-22 STATUS with the next search running", value, SEARCH_BUSY | LIST_VALID, SEARCH_BUSY | LIST_VALID);

    // a seed at a rounding step of the code Doppler, from a list entry of negative bin
    entry = 1;
    elapsed = rounding_elapsed(seed_freq(kept, list_hyp[0][entry]), cfg(7), current_block() - longint'(kept.c1) + 4096);
    if (elapsed == 32'h0)
      fail("DR-22: no start count found at a rounding step of the code Doppler");
    start = kept.c1 + elapsed;
    if (!drift_at_step(elapsed, seed_freq(kept, list_hyp[0][entry]), cfg(7)))
      fail($sformatf("DR-22: start count %08h does not sit at a rounding step", start));
    reg_write(CH_BASE + 16 * 3 + CH_START, start);
    reg_write(CH_BASE + 16 * 3 + CH_CTRL, {25'd0, 3'(entry), 4'b0001});

    // and a plain one from an entry of positive bin
    plain_start = 32'(current_block() + 3000);
    reg_write(CH_BASE + 16 * 2 + CH_START, plain_start);
    reg_write(CH_BASE + 16 * 2 + CH_CTRL, {25'd0, 3'd2, 4'b0001});
    check_seed(3, entry, seed_expected(kept, list_hyp[0][entry], start, cfg(7)), "DR-22 seed at a rounding step");
    check_seed(2, 2, seed_expected(kept, list_hyp[0][2], plain_start, cfg(7)), "DR-22 seed");
    reg_read(STATUS, value);
    expect_bits("DR-22 STATUS after the seeds", value, SEARCH_BUSY, SEARCH_BUSY);

    // the aborted search leaves the list and its settings
    reg_write(CTRL, ABORT);
    wait_events(SEARCH_ABORTED, 20us, "DR-22 SEARCH_ABORTED");
    check_list(0, "DR-22 list after the next search was aborted");
    for (int c = 2; c < 4; c++)
      reg_write(CH_BASE + 16 * c + CH_CTRL, 32'h2);
    seeded_mask &= 4'b0011;
  endtask

  // A late seed raises SEED_LATE once and leaves its channel stopped.
  task automatic late_seeds();
    logic [31:0] value;
    events_allowed |= SEED_LATE;
    for (int c = 0; c < 4; c++) begin
      events_seen &= ~SEED_LATE;
      reg_write(CH_BASE + 16 * c + CH_START, 32'(current_block() - 64));
      reg_write(CH_BASE + 16 * c + CH_CTRL, {25'd0, 3'(c), 4'b0001});
      wait_events(32'h1000 << c, 20us, $sformatf("SEED_LATE of channel %0d", c));
      #2us;
      reg_read(IRQ_STATUS, value);
      expect_bits($sformatf("IRQ_STATUS once SEED_LATE of channel %0d was cleared", c), value, SEED_LATE, 32'h0);
      reg_read(CH_BASE + 16 * c + CH_STATUS, value);
      expect_bits($sformatf("channel %0d CH_STATUS after a late seed", c), value, 32'h5, 32'h0);
    end
    events_allowed &= ~SEED_LATE;
    seeded_mask = 0;
  endtask

  // A seed drops the pending dump of its channel. Channels 0 and 1 dump on the same
  // samples and channel 3 one sample earlier, so the loop serves channel 1 after
  // channel 0. Channel 1 is seeded again at a later point of that service each time,
  // with LOCK_THRESH at its maximum, and a dropped dump leaves the new miss count at 0.
  task automatic reseeds_over_pending_dumps();
    logic [31:0] value;
    longint      first_start;
    longint      last_sample;
    longint      next_start;
    realtime     offset;
    int          trials;
    trials = 8;
    events_allowed |= CH_LOST_LOCK;
    write_words[0] = 32'd8;
    write_words[1] = cfg(9);
    write_words[2] = 32'h0;
    spi_write(3'd0, TRACK_L, 3);
    first_start = current_block() + 72;
    for (int c = 0; c < 4; c++) begin
      if (c == 2)
        continue;
      reg_write(CH_BASE + 16 * c + CH_START, 32'(first_start - ((c == 3) ? 1 : 0)));
      reg_write(CH_BASE + 16 * c + CH_CTRL, {25'd0, 3'(c), 4'b0001});
    end
    reg_write(LOCK_THRESH, 32'hFFFF_FFFF);
    next_start = first_start;
    for (int trial = 0; trial < trials; trial++) begin
      // the first dump of channel 1 after its last seed, in step with channel 0
      last_sample = next_start + 7;
      while (last_sample < current_block() + 20)
        last_sample += 8;
      next_start = last_sample + 33;
      reg_write(CH_BASE + 16 + CH_START, 32'(next_start));

      // the seed acts at the 48th rising edge of spi_sck, offset from the end of the dump's last sample
      offset = real'(trial) * 12.0 * clk_period;
      wait_raw(16 * (last_sample + 1) - 128);
      #(128.0 * sample_period - spi.setup_ns - 47.0 * (spi.low_ns + spi.high_ns) + offset);
      reg_write(CH_BASE + 16 + CH_CTRL, 32'h11);
      reg_read(CH_BASE + 16 + CH_STATUS, value);
      expect_bits($sformatf("channel 1 seeded %0d clk cycles after the end of a dump's last sample", trial * 12),
                  value, 32'h77, 32'h06);
      reg_read(CH_BASE + 16 + CH_DUMPS, value);
      expect_equal($sformatf("channel 1 CH_DUMPS seeded %0d clk cycles after the end of a dump's last sample", trial * 12),
                   value, 32'h0);
      if (current_block() >= next_start)
        fail($sformatf("the reads after seed %0d of channel 1 ran to its start", trial));
    end

    // stopped channels publish nothing more
    for (int c = 0; c < 4; c++)
      reg_write(CH_BASE + 16 * c + CH_CTRL, 32'h2);
    seeded_mask = 0;
    spi_read(3'd0, CH_BASE + CH_DUMPS, 1);
    value = read_words[0];
    wait_block(current_block() + 24);
    spi_read(3'd0, CH_BASE + CH_DUMPS, 1);
    expect_equal("channel 0 CH_DUMPS after STOP", read_words[0], value);
    reg_read(STATUS, value);
    expect_bits("STATUS after the channels stopped", value, 32'hFF01, 32'h0);
    service_irq(value);
    expect_bits("IRQ_STATUS after the seeds over pending dumps", value, ~CH_LOST_LOCK, 32'h0);
  endtask

  // LIST SWAP SEEDS
  // Searches with alternating settings follow each other, and in each one the SPI frame
  // of a seed ends near the end of the search. Offset 0 is the cycle in which IRQ_STATUS
  // first holds SEARCH_DONE, the one that ends with the rise of irq. The frame's last
  // rising spi_sck edge is aimed at each cycle from offset -10 to 1, and the seed must
  // come wholly from the old list or wholly from the new one.
  localparam int SWAP_FIRST = -10;
  localparam int SWAP_LAST = 1;
  localparam int SWAP_SEARCHES = 16;

  function automatic list_settings_t swap_settings(input int set);
    list_settings_t kept;
    kept.length = set ? 32'd112 : 32'd120;
    kept.period = set ? 32'd768 : 32'd1024;
    kept.offset = set ? 32'd611 : 32'd37;
    kept.freq0 = set ? 32'hFE80_0000 : 32'h0150_0000;
    kept.freq1 = set ? 32'h0520_0000 : 32'h0310_0000;
    kept.c1 = 32'h0;
    return kept;
  endfunction

  // Cycles from the rise of irq for CAPTURE_DONE to that for SEARCH_DONE, until a search
  // of the setting has measured them: 22 passes of 4 L cycles at NUM_PHASES = 24, and 451
  // cycles of fill and of the last FFT and accumulation, as measured at L = 112.
  function automatic longint swap_cycles_guess(input logic [31:0] length);
    return 22 * 4 * longint'(length) + 451;
  endfunction

  function automatic bit same_seed(input seed_t a, input seed_t b);
    return a.freq === b.freq && a.rate === b.rate && a.index === b.index;
  endfunction

  task automatic seeds_across_list_swap();
    list_settings_t old_kept;
    list_settings_t new_kept;
    logic [31:0]    old_hyp [0:7];
    logic [31:0]    new_hyp [0:7];
    seed_t          old_seed;
    seed_t          new_seed;
    seed_t          mixed_seed;
    seed_t          seen;
    logic [31:0]    capture_at;
    logic [31:0]    start;
    longint         cycles [0:1];
    longint         capture_edge;
    realtime        capture_time;
    realtime        start_time;
    longint         aim_edge;
    longint         last_edge;
    realtime        last_phase;
    realtime        period;
    realtime        wait_ns;
    int             set;
    int             entry;
    int             target;
    int             offset;
    int             searches;
    bit             discriminating;
    bit             covered [0:SWAP_LAST-SWAP_FIRST];
    string          taken;
    int             old_taken;
    int             new_taken;

    old_kept = case_list(0);
    for (int e = 0; e < 8; e++)
      old_hyp[e] = list_hyp[0][e];
    cycles[0] = -1;
    cycles[1] = -1;
    for (int o = 0; o <= SWAP_LAST - SWAP_FIRST; o++)
      covered[o] = 0;
    taken = "";
    old_taken = 0;
    new_taken = 0;
    write_words[0] = 32'd16;
    write_words[1] = 32'h0808;
    write_words[2] = 32'h0;
    spi_write(3'd0, TRACK_L, 3);
    @(posedge clk);
    start_time = $realtime;
    @(posedge clk);
    period = $realtime - start_time;

    for (searches = 0; searches < SWAP_SEARCHES; searches++) begin
      target = SWAP_LAST + 1;
      for (int o = SWAP_LAST; o >= SWAP_FIRST; o--)
        if (!covered[o - SWAP_FIRST])
          target = o;
      if (target > SWAP_LAST)
        break;
      set = (searches + 1) % 2;
      entry = searches % 8;

      // the next search, timed so that its C_1 is CAPTURE_AT
      new_kept = swap_settings(set);
      write_words[0] = new_kept.length;
      write_words[1] = new_kept.period;
      write_words[2] = new_kept.offset;
      write_words[3] = new_kept.freq0;
      write_words[4] = new_kept.freq1;
      write_words[5] = 32'd1;
      write_words[6] = cfg(6);
      write_words[7] = cfg(7);
      spi_write(3'd0, SEARCH_L, 8);
      capture_at = 32'(current_block() + 48);
      new_kept.c1 = capture_at;
      write_words[0] = 32'h1;
      write_words[1] = capture_at;
      write_words[2] = 32'h0;
      spi_write(3'd0, CAPTURE_MODE, 3);
      if (current_block() >= longint'(capture_at) - 4)
        fail("list swap: the bench reached START too late for CAPTURE_AT");
      start_time = $realtime;
      start_search(START);
      wait_events(CAPTURE_DONE, 3ms, "list swap CAPTURE_DONE");
      capture_edge = irq_rise_edge;
      capture_time = irq_rise_time;
      if (capture_time < start_time)
        fail("list swap: irq did not rise for CAPTURE_DONE");
      start = 32'(current_block() + 1500);
      reg_write(CH_BASE + CH_START, start);

      // the frame's last rising spi_sck edge in the middle of the target cycle
      if (cycles[set] < 0)
        cycles[set] = swap_cycles_guess(new_kept.length);
      aim_edge = capture_edge + cycles[set] + longint'(target);
      wait_ns = capture_time + real'(aim_edge - capture_edge) * period - period / 2.0
              - (spi.setup_ns + 47.0 * (spi.low_ns + spi.high_ns)) - $realtime;
      if (wait_ns < 0.0)
        fail("list swap: the bench reached the seed too late to aim it");
      else
        #(wait_ns);
      fork
        reg_write(CH_BASE + CH_CTRL, {25'd0, 3'(entry), 4'b0001});
        begin
          repeat (48) @(posedge spi_sck);
          last_edge = clk_edges;
          last_phase = $realtime - clk_rise_time;
        end
      join
      wait_events(SEARCH_DONE, 1ms, "list swap SEARCH_DONE");
      cycles[set] = irq_rise_edge - capture_edge;
      offset = int'(last_edge + 1 - irq_rise_edge);

      // the seed, then the new list and its settings
      spi_read(3'd0, CH_BASE + CH_DUMPS, 4);
      expect_equal("list swap: CH_DUMPS after the seed", read_words[0], 32'h0);
      seen.freq = read_words[1];
      seen.rate = read_words[2];
      seen.index = read_words[3][12:0];
      reg_write(CH_BASE + CH_CTRL, 32'h2);
      spi_read(3'd0, LIST_HYP, 8);
      for (int e = 0; e < 8; e++) begin
        new_hyp[e] = read_words[e];
        if (new_hyp[e][31] !== 1'b1)
          fail($sformatf("list swap: LIST_HYP[%0d] %08h empty after a search", e, new_hyp[e]));
      end
      spi_read(3'd0, LIST_C1, 2);
      expect_equal("list swap: LIST_C1", read_words[0], capture_at);
      expect_equal("list swap: LIST_SETTINGS", read_words[1],
                   {2'b00, new_kept.period[13:5], 10'd0, new_kept.length[10:3], 3'd0});

      old_seed = seed_expected(old_kept, old_hyp[entry], start, cfg(7));
      new_seed = seed_expected(new_kept, new_hyp[entry], start, cfg(7));
      mixed_seed = seed_expected(new_kept, old_hyp[entry], start, cfg(7));
      discriminating = !same_seed(old_seed, new_seed) && !same_seed(mixed_seed, old_seed)
                     && !same_seed(mixed_seed, new_seed);
      if (same_seed(seen, old_seed)) begin
        old_taken++;
        taken = {taken, $sformatf(" %0d:old", offset)};
      end else if (same_seed(seen, new_seed)) begin
        new_taken++;
        taken = {taken, $sformatf(" %0d:new", offset)};
      end else begin
        taken = {taken, $sformatf(" %0d:mixed", offset)};
        fail($sformatf("list swap: seed of entry %0d at offset %0d gives CH_FREQ %08h CH_RATE %08h CH_CODE %04h, the old list %08h %08h %04h, the new list %08h %08h %04h%s",
                       entry, offset, seen.freq, seen.rate, seen.index, old_seed.freq, old_seed.rate, old_seed.index,
                       new_seed.freq, new_seed.rate, new_seed.index,
                       same_seed(seen, mixed_seed) ? ", a seed of the old entry with the new list's settings" : ""));
      end
      if (offset >= SWAP_FIRST && offset <= SWAP_LAST && discriminating
          && last_phase > 1.0 && last_phase < period - 1.0)
        covered[offset - SWAP_FIRST] = 1;
      if (verbose)
        $display("list swap: search %0d aimed at offset %0d landed at %0d, %0d cycles from CAPTURE_DONE", searches,
                 target, offset, cycles[set]);
      old_kept = new_kept;
      old_hyp = new_hyp;
    end

    $display("list swap: %0d searches, offset and list taken:%s", searches, taken);
    for (int o = SWAP_FIRST; o <= SWAP_LAST; o++)
      if (!covered[o - SWAP_FIRST])
        fail($sformatf("list swap: no seed that tells the lists apart landed at offset %0d", o));
    if (old_taken == 0 || new_taken == 0)
      fail($sformatf("list swap: %0d seeds took the old list and %0d the new one, so none met the swap", old_taken,
                     new_taken));
  endtask

  // RUN: DWELLS (DR-1, DR-9)
  task automatic run_dwells();
    logic [31:0] value;
    power_up(1);
    setup_case("dwells");
    stim_required = 1;
    capture_count = 0;
    run_search(0, "dwells");
    if (capture_count != int'(cfg(5)))
      fail($sformatf("%0d captures for %0d dwells", capture_count, cfg(5)));
    check_list(0, "dwells");
    check_acc(0, "dwells");
  endtask

  // RUN: SPI (DR-11, DR-19)
  // Register map, cut frames, rejected starts, and traffic during two searches.
  localparam int REGISTER_COUNT = 48;

  task automatic reset_values(output logic [31:0] values [0:REGISTER_COUNT-1]);
    for (int n = 0; n < REGISTER_COUNT; n++)
      values[n] = 32'h0;
    values[CHIP_ID] = 32'hB05A0001;
    values[SEARCH_L] = 32'd1024;
    values[CODE_PERIOD] = 32'd8192;
    values[DWELLS] = 32'd1;
    values[TRACK_L] = 32'd1024;
    values[LOOP_GAINS] = 32'h0A0A;
    values[AGC_CTRL] = 32'h0010;
    values[AGC_LIMITS] = 32'h02BC0190;
    values[AGC_GAIN] = 32'd16;
  endtask

  // Every register of 0x00 to 0x2F and of the channels at its reset value.
  task automatic check_reset_values(input string what);
    logic [31:0] values [0:REGISTER_COUNT-1];
    reset_values(values);
    spi_read(3'd0, 12'h000, REGISTER_COUNT);
    for (int n = 0; n < REGISTER_COUNT; n++)
      if (n != LIVE_COUNT && read_words[n] !== values[n])
        fail($sformatf("%s: register %02h reads %08h, reset value %08h", what, n, read_words[n], values[n]));
    spi_read(3'd0, CH_BASE, 64);
    for (int n = 0; n < 64; n++)
      if (read_words[n] !== 32'h0)
        fail($sformatf("%s: register %02h reads %08h, reset value 0", what, CH_BASE + n, read_words[n]));
  endtask

  task automatic check_masks();
    logic [11:0] address [0:18];
    logic [31:0] mask [0:18];
    address[0] = IRQ_MASK;     mask[0] = ALL_EVENTS;
    address[1] = FE_CTRL;      mask[1] = 32'h1;
    address[2] = SEARCH_L;     mask[2] = 32'h7F8;
    address[3] = CODE_PERIOD;  mask[3] = 32'h3FE0;
    address[4] = PHASE_OFFSET; mask[4] = 32'h1FFF;
    address[5] = SLICE0_FREQ;  mask[5] = 32'hFFFFFFFF;
    address[6] = 12'h00C;      mask[6] = 32'hFFFFFFFF;
    address[7] = DWELLS;       mask[7] = 32'hFF;
    address[8] = POWER_SHIFT;  mask[8] = 32'h3F;
    address[9] = CODE_AID;     mask[9] = 32'hFFFF;
    address[10] = TRACK_L;     mask[10] = 32'h7FF;
    address[11] = LOOP_GAINS;  mask[11] = 32'h1F1F;
    address[12] = LOCK_THRESH; mask[12] = 32'hFFFFFFFF;
    address[13] = AGC_LIMITS;  mask[13] = 32'h0FFF0FFF;
    address[14] = CAPTURE_MODE; mask[14] = 32'h1;
    address[15] = 12'h019;     mask[15] = 32'hFFFFFFFF;
    address[16] = 12'h01A;     mask[16] = 32'hFFFFFFFF;
    address[17] = CH_BASE + CH_START; mask[17] = 32'hFFFFFFFF;
    address[18] = CH_BASE + 48 + CH_START; mask[18] = 32'hFFFFFFFF;
    for (int n = 0; n < 19; n++) begin
      reg_write(address[n], 32'hFFFFFFFF);
      expect_reg(address[n], mask[n], "all ones written");
      reg_write(address[n], 32'h0);
      expect_reg(address[n], 32'h0, "zero written");
    end
    reg_write(AGC_CTRL, 32'hFFFFFEFF);
    expect_reg(AGC_CTRL, 32'h1F, "AGC_CTRL all ones but ENABLE");
    repeat (12) @(posedge sample_clk);
    if (trx_agc !== 5'd31)
      fail($sformatf("trx_agc %0d with manual gain 31", trx_agc));
    reg_write(AGC_CTRL, 32'h10);
    reg_write(CHIP_ID, 32'h0);
    expect_reg(CHIP_ID, 32'hB05A0001, "CHIP_ID after a write");
    reg_write(IRQ_STATUS, 32'hFFFFFFFF);
    reg_write(IRQ_MASK, ALL_EVENTS);
  endtask

  task automatic set_bytes(input logic [7:0] b0, input logic [7:0] b1, input logic [7:0] fill, input int count);
    spi.tx_bytes[0] = b0;
    spi.tx_bytes[1] = b1;
    for (int n = 2; n < count; n++)
      spi.tx_bytes[n] = fill;
  endtask

  task automatic cut_frames();
    // write cut inside its data word
    reg_write(IRQ_MASK, 32'h1);
    set_bytes(8'h00, IRQ_MASK[7:0], 8'hFF, 6);
    spi_raw(6, 36, 0);
    expect_reg(IRQ_MASK, 32'h1, "IRQ_MASK after a write cut at bit 20 of its word");

    // second word cut one bit short
    set_bytes(8'h00, 8'h19, 8'h5A, 10);
    spi_raw(10, 79, 0);
    expect_reg(12'h019, 32'h5A5A5A5A, "CAPTURE_AT, first word of a cut burst");
    expect_reg(12'h01A, 32'h0, "DWELL_SPACING, cut second word");

    // read cut inside its data, and a frame cut in the address
    set_bytes(8'h80, 8'h00, 8'h00, 7);
    spi_raw(7, 34, 0);
    set_bytes(8'h00, 8'h04, 8'h00, 6);
    spi_raw(6, 13, 0);
    expect_reg(CHIP_ID, 32'hB05A0001, "CHIP_ID after cut frames");
    expect_reg(IRQ_MASK, 32'h1, "IRQ_MASK after cut frames");
    write_words[0] = 32'h0;
    write_words[1] = 32'h0;
    spi_write(3'd0, 12'h019, 2);

    // spaces without memory
    for (int space = 3; space < 8; space++) begin
      write_words[0] = 32'hFFFFFFFF;
      spi_write(3'(space), 12'h005, 1);
      spi_read(3'(space), 12'h005, 2);
      if (read_words[0] !== 32'h0 || read_words[1] !== 32'h0)
        fail($sformatf("space %0d reads %08h %08h", space, read_words[0], read_words[1]));
    end
    expect_reg(FE_CTRL, 32'h0, "FE_CTRL after writes to other spaces");
    spi_read(3'd0, 12'h07F, 1);
    expect_equal("unlisted register 07F", read_words[0], 32'h0);
    spi_read(3'd0, 12'hFFF, 1);
    expect_equal("unlisted register FFF", read_words[0], 32'h0);
    reg_write(IRQ_MASK, ALL_EVENTS);
  endtask

  // Each out-of-range setting refuses a START.
  task automatic rejected_starts();
    logic [11:0] address [0:4];
    logic [31:0] bad [0:4];
    logic [31:0] good [0:4];
    logic [31:0] value;
    address[0] = SEARCH_L;     bad[0] = 32'd96;    good[0] = cfg(0);
    address[1] = SEARCH_L;     bad[1] = 32'd1032;  good[1] = cfg(0);
    address[2] = CODE_PERIOD;  bad[2] = 32'd128;   good[2] = cfg(1);
    address[3] = PHASE_OFFSET; bad[3] = cfg(1);    good[3] = cfg(2);
    address[4] = DWELLS;       bad[4] = 32'd0;     good[4] = cfg(5);
    events_allowed |= START_REJECTED;
    for (int n = 0; n < 5; n++) begin
      reg_write(address[n], bad[n]);
      events_seen &= ~START_REJECTED;
      reg_write(CTRL, START);
      wait_events(START_REJECTED, 20us, $sformatf("START_REJECTED for %08h in register %02h", bad[n], address[n]));
      reg_read(STATUS, value);
      expect_bits("STATUS after a rejected START", value, SEARCH_BUSY | CAPTURING, 32'h0);
      reg_write(address[n], good[n]);
    end
    events_allowed &= ~START_REJECTED;
    events_seen &= ~START_REJECTED;
  endtask

  task automatic run_spi();
    logic [31:0] old_words [0:1023];
    logic [31:0] value;
    logic [31:0] status;
    int          reads;
    power_up(1);
    load_case("short");
    stim_required = 1;
    code_words_used = cfg(1)[13:5];
    check_reset_values("after power-up");
    events_allowed = 32'h0;
    reg_write(IRQ_MASK, ALL_EVENTS);
    load_code(code_words_used);
    check_code(code_words_used);
    set_search(0);

    // window words as they stand before the search
    for (int n = 0; n < acc_count[0]; n++) begin
      spi_read(3'd2, acc_address[0][n][11:0], 1);
      old_words[n] = read_words[0];
    end

    // search 1 with writes, a replica write, a second START and window reads
    wait_block(cfg(11));
    start_search(START);
    events_allowed |= START_REJECTED | CODE_WRITE_REJECTED;
    write_words[0] = cfg(20) + 32'd64;
    write_words[1] = cfg(1);
    write_words[2] = cfg(2) + 32'd1;
    write_words[3] = 32'h01234567;
    write_words[4] = 32'h89ABCDEF;
    write_words[5] = 32'd3;
    write_words[6] = cfg(6) + 32'd1;
    write_words[7] = cfg(7) ^ 32'h5;
    spi_write(3'd0, SEARCH_L, 8);
    reg_write(LOOP_GAINS, 32'h0305);
    expect_reg(LOOP_GAINS, 32'h0305, "LOOP_GAINS written during a search");
    write_words[0] = ~code_words[0];
    spi_write(3'd1, 12'h000, 1);
    wait_events(CODE_WRITE_REJECTED, 20us, "CODE_WRITE_REJECTED");
    reg_write(CTRL, START);
    wait_events(START_REJECTED, 20us, "START_REJECTED during a search");
    spi_read(3'd1, 12'h000, 4);
    if (last_status[2:0] !== 3'b010)
      fail($sformatf("status byte %08b for a replica read during a search", last_status));
    for (int n = 0; n < 4; n++)
      expect_equal($sformatf("replica word %0d read during a search", n), read_words[n], code_words[n]);

    // window reads during the passes see each word before or after its update
    wait_events(CAPTURE_DONE, 10ms, "CAPTURE_DONE of search 1");
    reads = 0;
    while ((events_seen & SEARCH_DONE) == 0 && irq === 1'b0) begin
      for (int n = 0; n < acc_count[0] && irq === 1'b0; n++) begin
        spi_read(3'd2, acc_address[0][n][11:0], 1);
        reads++;
        if (last_status[2:0] !== 3'b010 && irq === 1'b0)
          fail($sformatf("status byte %08b for a window read during the passes", last_status));
        if (read_words[0] !== acc_value[0][n] && read_words[0] !== old_words[n])
          fail($sformatf("window %03h read during the passes: %08h, neither %08h nor %08h",
                         acc_address[0][n][11:0], read_words[0], old_words[n], acc_value[0][n]));
      end
    end
    if (reads == 0)
      fail("no window read fell inside the passes");
    wait_events(SEARCH_DONE, 10ms, "SEARCH_DONE of search 1");
    check_list(0, "search 1 with traffic");
    check_acc(0, "search 1 with traffic");
    check_code(code_words_used);

    // register map, cut frames and refused starts, once the case needs no more samples
    release_stimulus();
    check_masks();
    cut_frames();
    set_search(0);
    rejected_starts();

    // a timed capture already past ends as CAPTURE_LATE and keeps the list
    events_allowed |= CAPTURE_LATE | SEARCH_ABORTED;
    write_words[0] = 32'h1;
    write_words[1] = 32'd10;
    spi_write(3'd0, CAPTURE_MODE, 2);
    start_search(START);
    wait_events(CAPTURE_LATE | SEARCH_ABORTED, 100us, "CAPTURE_LATE with SEARCH_ABORTED");
    reg_read(STATUS, value);
    expect_bits("STATUS after CAPTURE_LATE", value, SEARCH_BUSY | LIST_VALID | CAPTURING, LIST_VALID);
    check_list(0, "list kept after CAPTURE_LATE");

    // an untimed search aborted by the host keeps the list, and is not late
    events_allowed &= ~CAPTURE_LATE;
    reg_write(CAPTURE_MODE, 32'h0);
    events_seen &= ~SEARCH_ABORTED;
    start_search(START);
    #50us;
    reg_write(CTRL, ABORT);
    wait_events(SEARCH_ABORTED, 100us, "SEARCH_ABORTED after ABORT");
    reg_read(STATUS, value);
    expect_bits("STATUS after ABORT", value, SEARCH_BUSY | LIST_VALID | CAPTURING | 32'hFF0000, LIST_VALID);
    check_list(0, "list kept after ABORT");
  endtask

  // RUN: JTAG (DR-6)
  task automatic check_bypass(input logic [3:0] code);
    logic [3:0] captured;
    jtag.scan_ir(code, captured);
    expect_equal($sformatf("Capture-IR before %04b", code), {28'h0, captured}, 32'h1);
    jtag.scan_dr(16, 64'hA5C3, jtag_out);
    expect_equal($sformatf("BYPASS through code %04b", code), jtag_out[31:0], {16'h0, 15'h25C3, 1'b0});
  endtask

  task automatic check_idcode(input string what);
    jtag.scan_dr(32, 64'h0, jtag_out);
    expect_equal({what, ": IDCODE"}, jtag_out[31:0], IDCODE_VALUE);
  endtask

  // The windows answer busy and starts and seeds are refused while the BIST runs.
  task automatic check_bist_preemption(input string what);
    logic [31:0] value;
    reg_read(STATUS, value);
    expect_bits({what, ": STATUS while the BIST runs"}, value, BIST_ACTIVE | SEARCH_BUSY | 32'hFF00, BIST_ACTIVE);
    if (last_status[2] !== 1'b1)
      fail($sformatf("%s: status byte %08b without B while the BIST runs", what, last_status));
    spi_read(3'd1, 12'h000, 2);
    if (last_status[0] !== 1'b1 || read_words[0] !== 32'h0 || read_words[1] !== 32'h0)
      fail($sformatf("%s: replica window read %08h with status %08b during the BIST", what, read_words[0], last_status));
    spi_read(3'd2, 12'h010, 1);
    if (last_status[0] !== 1'b1 || read_words[0] !== 32'h0)
      fail($sformatf("%s: accumulation window read %08h with status %08b during the BIST", what, read_words[0], last_status));
    events_seen &= ~(START_REJECTED | SEED_REJECTED);
    reg_write(CTRL, START);
    wait_events(START_REJECTED, 20us, {what, ": START_REJECTED during the BIST"});
    reg_write(CH_BASE + CH_START, 32'h0);
    reg_write(CH_BASE + CH_CTRL, 32'h1);
    wait_events(32'h10000, 20us, {what, ": SEED_REJECTED during the BIST"});
  endtask

  task automatic bist_end_checks(input string what);
    logic [31:0] value;
    wait_events(BIST_DONE, 50us, {what, ": BIST_DONE"});
    reg_read(STATUS, value);
    expect_bits({what, ": STATUS after the BIST"}, value, BIST_ACTIVE | MEM_LOST, MEM_LOST);
    reg_write(CTRL, MEM_LOST_CLEAR);
    reg_read(STATUS, value);
    expect_bits({what, ": STATUS after MEM_LOST_CLEAR"}, value, MEM_LOST, 32'h0);
    events_seen &= ~BIST_DONE;
  endtask

  task automatic run_jtag();
    logic [31:0] value;
    logic [12:0] mbist;
    power_up(1);
    load_case("short");
    stim_required = 1;
    code_words_used = cfg(1)[13:5];
    reg_write(IRQ_MASK, ALL_EVENTS);
    events_allowed = BIST_DONE | START_REJECTED | SEED_REJECTED;

    // identification and bypass
    jtag.idle(2);
    check_idcode("after trst_n");
    check_bypass(IR_BYPASS);
    check_bypass(4'b0000);
    check_bypass(4'b0010);
    check_bypass(4'b0101);
    check_bypass(4'b1001);
    check_bypass(4'b1110);
    jtag.scan_ir(IR_IDCODE, ir_captured);
    check_idcode("IDCODE instruction");
    jtag.scan_ir(IR_BYPASS, ir_captured);
    jtag.reset_by_tms();
    check_idcode("after five tms high");

    // a march from idle
    mbist_read(mbist);
    expect_equal("MBIST before any start", {19'h0, mbist}, 32'h0);
    mbist_start();
    #2us;
    check_bist_preemption("first march");
    mbist_wait_pass("first march");
    bist_end_checks("first march");

    // a march with tck stopped from Update-DR to its end
    bist_march_tck_held("second march");
    bist_end_checks("second march");

    // a march during an untimed search with four channels tracking
    load_code(code_words_used);
    set_tracking();
    run_search(0, "search 1");
    check_list(0, "search 1");
    seed_channels();
    wait_block(last_seed_count() + 8);
    reg_read(STATUS, value);
    expect_bits("STATUS with four channels tracking", value, 32'hF000, 32'(seeded_mask) << 12);
    set_search(1);
    reg_write(CAPTURE_MODE, 32'h0);
    start_search(START);
    #100us;
    reg_read(STATUS, value);
    expect_bits("STATUS before the BIST", value, 32'h0F00, 32'(seeded_mask) << 8);
    events_allowed |= SEARCH_ABORTED | (value & 32'h0F00);
    events_seen &= ~CH_LOST_LOCK;
    mbist_start();
    jtag.scan_dr(13, 64'h0, jtag_out);
    if (jtag_out[1:0] !== 2'b10)
      fail($sformatf("MBIST %04h right after the third start, expected running without done", jtag_out[12:0]));
    wait_events(SEARCH_ABORTED | (value & 32'h0F00), 20us, "SEARCH_ABORTED and CH_LOST_LOCK of the channels in lock, by the BIST");
    check_bist_preemption("DR-6 march during a search");
    for (int c = 0; c < 4; c++) begin
      reg_read(CH_BASE + 16 * c + CH_STATUS, value);
      expect_bits($sformatf("channel %0d during the BIST", c), value, 32'h7, 32'h0);
      if (seeded_mask[c])
        check_seed_registers(c, seed_expected(case_list(0), list_hyp[0][cfg(12 + c)], cfg(16 + c), cfg(7)),
                             "stopped by the BIST before its first dump");
    end
    mbist_wait_pass("DR-6 march during a search");
    bist_end_checks("DR-6 march during a search");
    reg_read(STATUS, value);
    expect_bits("STATUS after the march", value, LIST_VALID | SEARCH_BUSY | 32'hFF00, LIST_VALID);
    check_list(0, "list kept through the BIST");
  endtask

  // RESET HELPERS
  // Waits for the edge of sample_clk that registers raw sample phase 0, then offset.
  task automatic align_to_sample(input realtime offset_ns);
    while (source.raw_next[3:0] != 4'd1)
      @(source.raw_next);
    #(offset_ns);
  endtask

  task automatic expect_no_bist(input string what, input int reads = 3);
    logic [31:0] value;
    for (int n = 0; n < reads; n++) begin
      reg_read(STATUS, value);
      if (value[4] !== 1'b0 || last_status[2] !== 1'b0)
        fail($sformatf("%s: the BIST runs (STATUS %08h, status byte %08b)", what, value, last_status));
      if (n < reads - 1)
        #10us;
    end
  endtask

  // RUN: RESETS_CHIP (DR-7)
  // rst_n alone, from a random TAP state, in mid-frame, in the first cycle after it,
  // over every cycle of a FIFO transfer and of the BIST handshake, and after a BIST.
  task automatic run_resets_chip();
    logic [31:0] value;
    logic [12:0] mbist;
    int          steps;

    // random start: no trst_n, the TAP left where it powered up
    jtag.tms = 1'b0;
    power_up(0);
    load_case("short");
    events_allowed = BIST_DONE;
    expect_no_bist("rst_n from a random TAP state");
    chip_reset(100ns);
    #1us;
    expect_no_bist("a second rst_n from a random TAP state");
    jtag.reset_by_tms();
    check_idcode("TAP after five tms high");

    // a write frame cut by rst_n is ignored until spi_cs_n rises
    reg_write(IRQ_MASK, 32'h1);
    set_bytes(8'h00, FE_CTRL[7:0], 8'h00, 6);
    spi.tx_bytes[5] = 8'h01;
    spi.start(6, -1, 0);
    #2420ns;
    chip_reset(100ns, 0);
    spi.silent = 1;
    spi.finish();
    expect_reg(FE_CTRL, 32'h0, "FE_CTRL written by a frame cut by rst_n");
    expect_reg(IRQ_MASK, 32'h0, "IRQ_MASK after rst_n");

    // a read frame across rst_n keeps miso at 0
    set_bytes(8'h80, 8'h00, 8'h00, 7);
    spi.start(7, -1, 0);
    #1620ns;
    chip_reset(100ns, 0);
    spi.silent = 1;
    spi.finish();

    // a frame held from inside the reset is ignored
    rst_n = 1'b0;
    #50ns;
    set_bytes(8'h00, IRQ_MASK[7:0], 8'hFF, 6);
    spi.start(6, -1, 1);
    #50ns;
    rst_n = 1'b1;
    spi.finish();
    expect_reg(IRQ_MASK, 32'h0, "IRQ_MASK written by a frame begun in reset");

    // a frame whose spi_cs_n falls before the third rising edge of clk after rst_n is ignored
    chip_reset(100ns, 0);
    repeat (2) @(posedge clk);
    #1ns;
    set_bytes(8'h00, IRQ_MASK[7:0], 8'h05, 6);
    spi_raw(6, -1, 1);
    expect_reg(IRQ_MASK, 32'h0, "IRQ_MASK written by a frame begun before the third clk edge after rst_n");
    check_reset_values("after rst_n");

    // and one that falls 100 ns after rst_n is accepted
    chip_reset(100ns);
    reg_write(IRQ_MASK, ALL_EVENTS);
    expect_reg(IRQ_MASK, ALL_EVENTS, "IRQ_MASK written 100 ns after rst_n");

    // rst_n over every clk cycle of one decimated sample while the FIFO runs
    steps = int'(16.0 * sample_period / clk_period) + 1;
    for (int n = 0; n < steps; n++) begin
      reg_write(FE_CTRL, 32'h1);
      #5us;
      if (n % 8 == 0)
        check_live_count($sformatf("before rst_n at step %0d", n));
      align_to_sample(real'(n) * clk_period + real'($urandom % 1000) / 1000.0);
      chip_reset(100ns);
      if (n % 8 == 4)
        check_live_count($sformatf("after rst_n at step %0d, with the front end off", n));
    end
    reg_write(FE_CTRL, 32'h1);
    #8us;
    check_live_count("after the rst_n sweep");
    reg_write(FE_CTRL, 32'h0);

    // rst_n alone after a completed BIST neither restarts it nor clears its result
    jtag.pulse_trst(100ns);
    jtag.idle(2);
    bist_cut_by_reset();
    reg_write(IRQ_MASK, ALL_EVENTS);
    mbist_start();
    mbist_wait_pass("march before rst_n");
    bist_end_checks("march before rst_n");
    chip_reset(100ns);
    expect_no_bist("DR-7 rst_n after a BIST");
    mbist_read(mbist);
    expect_equal("MBIST after rst_n alone", {19'h0, mbist}, 32'h1FFD);

    // rst_n during the readout shift leaves the shifted result alone
    jtag.scan_ir(IR_MBIST, ir_captured);
    fork
      jtag.scan_dr(13, 64'h0, jtag_out);
      begin
        #700ns;
        chip_reset(100ns);
      end
    join
    expect_equal("DR-7 MBIST shifted across rst_n", jtag_out[31:0], 32'h1FFD);

    bist_reset_over_handshake();

    // the chip after all of it: a clean BIST, then the short case from rst_n
    reg_write(IRQ_MASK, ALL_EVENTS);
    mbist_start();
    mbist_wait_pass("march after the sweeps");
    bist_end_checks("march after the sweeps");
    chip_reset(100ns);
    stim_required = 1;
    setup_case("short");
    run_search(0, "search after the resets");
    check_list(0, "search after the resets");
    check_acc(0, "search after the resets");
  endtask

  // RUN: RESETS_FE (DR-8)
  // The front-end reset alone, over every cycle of a FIFO transfer, during tracking
  // and captures; trst_n alone and over the BIST handshake; resets together.
  bit agc_saw_reset_value;

  always @(trx_agc)
    if (fe_resetting && trx_agc === 5'd16)
      agc_saw_reset_value = 1;

  task automatic front_end_reset(input string what, input bit check = 1);
    logic [31:0] value;
    agc_check_steps({what, ": before it"});
    fe_resetting = 1;
    reg_write(CTRL, FE_RESET);
    agc_restart(1027, 5'd16);
    #1us;
    fe_resetting = 0;
    if (agc_enabled && trx_agc !== 5'd16) begin
      agc_reset_misses++;
      if (agc_reset_misses == 1)
        fail($sformatf("%s: trx_agc %0d after a front-end reset with the AGC on, reset gain 16 (later cases counted at the end)",
                       what, trx_agc));
      agc_level = trx_agc;
    end
    if (check) begin
      reg_read(STATUS, value);
      expect_bits({what, ": FE_RESET_BUSY"}, value, FE_RESET_BUSY, 32'h0);
    end
  endtask

  int fe_sweep_step;

  // One front-end reset a step, its write ending one clk cycle later each time.
  task automatic fe_reset_sweep(input longint stop_block);
    int steps;
    steps = int'(16.0 * sample_period / clk_period) + 1;
    while (fe_sweep_step < steps && current_block() < stop_block) begin
      align_to_sample(real'(fe_sweep_step) * clk_period + real'($urandom % 1000) / 1000.0);
      front_end_reset($sformatf("front-end reset step %0d", fe_sweep_step), fe_sweep_step % 8 == 7);
      if (fe_sweep_step % 8 == 7) begin
        #3us;
        check_live_count($sformatf("after front-end reset step %0d", fe_sweep_step));
      end
      fe_sweep_step++;
    end
  endtask

  task automatic wait_bist_idle(input string what);
    logic [31:0] value;
    realtime deadline;
    deadline = $realtime + 400us;
    value = BIST_ACTIVE;
    while (value[4] === 1'b1 && $realtime < deadline) begin
      reg_read(STATUS, value);
      if (value[4] === 1'b1)
        #20us;
    end
    if (value[4] !== 1'b0)
      fail({what, ": the BIST never ended"});
  endtask

  task automatic run_resets_fe();
    logic [31:0] value;
    logic [31:0] count_before;
    logic [12:0] mbist;
    int          steps;
    power_up(1);
    setup_case("short");
    stim_required = 1;
    events_allowed = BIST_DONE;
    set_tracking();
    reg_write(AGC_CTRL, 32'h5);
    reg_write(FE_CTRL, 32'h1);
    #5us;

    // alone: the gain word holds 16 in reset, the live count runs on
    agc_saw_reset_value = 0;
    reg_read(LIVE_COUNT, count_before);
    front_end_reset("front-end reset alone");
    if (!agc_saw_reset_value)
      fail("trx_agc did not hold 16 during the front-end reset");
    if (trx_agc !== 5'd5)
      fail($sformatf("trx_agc %0d after the front-end reset, manual gain 5", trx_agc));
    #5us;
    check_live_count("live count across a front-end reset");

    // The AGC climbs one step a window from here on, and every front-end reset below
    // must take it back to 16 and restart its window.
    reg_write(AGC_LIMITS, 32'h0FFF_0FFF);
    reg_write(AGC_CTRL, 32'h105);

    // over a FIFO transfer, as far as the capture of search 1 allows
    fe_sweep_step = 0;
    set_search(0);
    fe_reset_sweep(longint'(cfg(23)) - 250);
    run_search(0, "search 1 after front-end resets");
    check_list(0, "search 1 after front-end resets");
    check_acc(0, "search 1 after front-end resets");

    // during tracking every channel is marked out of lock
    seed_channels();
    wait_block(last_seed_count() + 4);
    reg_read(STATUS, value);
    expect_bits("STATUS with the channels seeded", value, 32'hFF00, {16'h0, 4'(seeded_mask), 4'(seeded_mask), 8'h0});
    events_allowed |= CH_LOST_LOCK;
    events_seen &= ~CH_LOST_LOCK;
    front_end_reset("DR-8 front-end reset during tracking");
    wait_events(32'(seeded_mask) << 8, 20us, "CH_LOST_LOCK of every tracking channel");
    reg_read(STATUS, value);
    expect_bits("STATUS after a front-end reset during tracking", value, 32'hFF00, {16'h0, 4'(seeded_mask), 4'h0, 8'h0});

    // a second reset long before the next dump finds no channel in lock, so raises nothing
    events_allowed &= ~CH_LOST_LOCK;
    front_end_reset("front-end reset with every channel out of lock");
    #5us;
    if (irq === 1'b1)
      service_irq(value);
    for (int c = 0; c < 4; c++)
      reg_write(CH_BASE + 16 * c + CH_CTRL, 32'h2);
    seeded_mask = 0;
    reg_read(STATUS, value);
    expect_bits("STATUS after STOP", value, 32'hFF00, 32'h0);
    fe_reset_sweep(current_block() + 600);
    if (fe_sweep_step < int'(16.0 * sample_period / clk_period) + 1)
      fail($sformatf("front-end reset sweep reached only %0d steps", fe_sweep_step));

    // a timed capture cut by a front-end reset ends late and keeps the list
    release_stimulus();
    events_allowed |= CAPTURE_LATE | SEARCH_ABORTED;
    write_words[0] = 32'h1;
    write_words[1] = 32'(current_block() + 30);
    spi_write(3'd0, CAPTURE_MODE, 2);
    start_search(START);
    wait_block(current_block() + 200);
    front_end_reset("front-end reset in a timed capture");
    wait_events(CAPTURE_LATE | SEARCH_ABORTED, 20us, "CAPTURE_LATE with SEARCH_ABORTED after a front-end reset in a timed capture");
    events_allowed &= ~(CAPTURE_LATE | SEARCH_ABORTED);
    reg_read(STATUS, value);
    expect_bits("STATUS after CAPTURE_LATE", value, SEARCH_BUSY | LIST_VALID, LIST_VALID);
    check_list(0, "list kept after CAPTURE_LATE");

    // START in the same write as the reset, then a reset in the untimed capture
    reg_write(CAPTURE_MODE, 32'h0);
    reg_write(SEARCH_L, 32'd104);
    events_seen &= ~(SEARCH_DONE | CAPTURE_DONE);
    agc_check_steps("START with a front-end reset");
    fe_resetting = 1;
    start_search(START | FE_RESET);
    agc_restart(1027, 5'd16);
    #2us;
    fe_resetting = 0;
    wait_block(current_block() + 150);
    count_before = 32'(current_block());
    front_end_reset("front-end reset in an untimed capture");
    wait_events(SEARCH_DONE, 5ms, "SEARCH_DONE after a restarted capture");
    reg_read(LIST_C1, value);
    if (value <= count_before || value > count_before + 16)
      fail($sformatf("C_1 %0d after a capture restarted by a front-end reset near count %0d", value, count_before));

    // trst_n in the middle of an IDCODE shift, then an access in its first tck cycle
    jtag.idle(2);
    jtag.scan_ir(IR_BYPASS, ir_captured);
    jtag.scan_ir(IR_IDCODE, ir_captured);
    fork
      jtag.scan_dr(32, 64'h0, jtag_out);
      begin
        #1200ns;
        jtag.trst_n = 1'b0;
      end
    join
    jtag.pulse_trst(100ns);
    jtag.idle(1);
    check_idcode("first access after trst_n");

    // trst_n during a march clears the tck side only
    reg_write(IRQ_MASK, ALL_EVENTS);
    mbist_start();
    #20us;
    jtag.pulse_trst(100ns);
    jtag.idle(1);
    mbist_read(mbist);
    expect_equal("MBIST after trst_n in a march", {19'h0, mbist}, 32'h0);
    reg_read(STATUS, value);
    expect_bits("STATUS after trst_n in a march", value, BIST_ACTIVE, BIST_ACTIVE);
    wait_bist_idle("march after trst_n");
    bist_end_checks("march after trst_n");
    mbist_read(mbist);
    expect_equal("MBIST after a march whose start trst_n cleared", {19'h0, mbist}, 32'h0);

    bist_cut_by_both_resets();

    // trst_n over the tck side of the BIST handshake, one tck cycle a step
    for (int n = 0; n < 7; n++) begin
      jtag.scan_ir(IR_MBIST, ir_captured);
      fork
        jtag.scan_dr(13, 64'h1, jtag_out);
        begin
          @(posedge tck);
          repeat (16) @(posedge tck);
          #(real'(n) * tck_period + 20.0 + real'($urandom % 40));
          jtag.trst_n = 1'b0;
        end
      join
      #100ns;
      jtag.pulse_trst(1.0);
      jtag.idle(1);
      mbist_read(mbist);
      expect_equal($sformatf("MBIST after trst_n %0d tck into the handshake", n), {19'h0, mbist}, 32'h0);
      wait_bist_idle($sformatf("trst_n %0d tck into the handshake", n));
      mbist_read(mbist);
      expect_equal($sformatf("MBIST once the march after trst_n step %0d ended", n), {19'h0, mbist}, 32'h0);
      events_seen &= ~BIST_DONE;
      reg_write(CTRL, MEM_LOST_CLEAR);
    end
    mbist_start();
    mbist_wait_pass("march after the trst_n sweep");
    bist_end_checks("march after the trst_n sweep");

    // rst_n over the front-end reset handshake
    steps = 24;
    for (int n = 0; n < steps; n++) begin
      reg_write(FE_CTRL, 32'h1);
      #4us;
      fork
        reg_write(CTRL, FE_RESET);
        begin
          // the write acts at the 48th rising edge of spi_sck; the sweep starts 50 ns before it
          #(spi.setup_ns + 47.0 * (spi.low_ns + spi.high_ns) - 50.0 + real'(n) * 2.0 * clk_period +
            real'($urandom % 1000) / 1000.0);
          chip_reset(100ns);
        end
      join
      #1us;
      reg_read(STATUS, value);
      expect_bits($sformatf("STATUS after rst_n %0d cycles into a front-end reset", 2 * n), value, 32'hFFFF7F, 32'h0);
    end
    reg_write(FE_CTRL, 32'h1);
    #8us;
    check_live_count("after rst_n over front-end resets");
  endtask

  // BIST HANDSHAKE UNDER A STOPPED TCK AND RESETS
  // Polls back to back until done reads 1, at most limit times.
  task automatic mbist_poll_done(input string what, input int limit, input logic [12:0] expected);
    int polls;
    polls = 0;
    do begin
      jtag.scan_dr(13, 64'h0, jtag_out);
      polls++;
    end while (jtag_out[0] !== 1'b1 && polls < limit);
    if (jtag_out[12:0] !== expected)
      fail($sformatf("%s: MBIST %04h after %0d polls, expected %04h", what, jtag_out[12:0], polls, expected));
  endtask

  // tck stops low after Update-DR and starts again once BIST_DONE is in
  task automatic bist_march_tck_held(input string what);
    mbist_start();
    tck_held = 1;
    wait_events(BIST_DONE, 300us, {what, ": BIST_DONE with tck stopped"});
    tck_held = 0;
    mbist_poll_done({what, " with tck stopped"}, 4, 13'h1FFD);
  endtask

  // rst_n while the small macros march; the next march is the first after it
  task automatic bist_cut_by_reset();
    reg_write(IRQ_MASK, ALL_EVENTS);
    mbist_start();
    #110us;
    chip_reset(100ns);
    expect_no_bist("rst_n in a march", 2);
    mbist_poll_done("march cut by rst_n", 4, 13'h0001);
  endtask

  // rst_n over the start handshake, one step of two clk cycles at a time, from Update-DR
  // into the march and without a TAP reset between the steps
  task automatic bist_reset_over_handshake();
    for (int n = 49; n >= 0; n--) begin
      jtag.scan_ir(IR_MBIST, ir_captured);
      fork
        jtag.scan_dr(13, 64'h1, jtag_out);
        begin
          // Update-DR is the 17th rising edge of tck from the start of the scan
          @(posedge tck);
          repeat (16) @(posedge tck);
          #(real'(n) * 2.0 * clk_period + real'($urandom % 1000) / 1000.0);
          chip_reset(100ns);
        end
      join
      #2us;
      expect_no_bist($sformatf("rst_n %0d clk cycles into the BIST handshake", 2 * n), 1);
      mbist_poll_done($sformatf("start met by rst_n %0d clk cycles into the handshake", 2 * n), 4, 13'h0001);
    end
  endtask

  // rst_n and trst_n together while the small macros march, at their minimum length
  task automatic bist_cut_by_both_resets();
    mbist_start();
    #110us;
    jtag.trst_n = 1'b0;
    chip_reset(100ns);
    jtag.pulse_trst(0.0);
    jtag.idle(1);
    check_idcode("after rst_n and trst_n together");
    jtag.scan_ir(IR_MBIST, ir_captured);
    jtag.scan_dr(13, 64'h0, jtag_out);
    expect_equal("MBIST after rst_n and trst_n together", jtag_out[31:0], 32'h0);
    expect_no_bist("after rst_n and trst_n together");
    check_reset_values("after rst_n and trst_n together");
    reg_write(IRQ_MASK, ALL_EVENTS);
  endtask

  // MAIN
  initial begin
    test_name = "none";
    seed = 1;
    errors = 0;
    checks_on = 0;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'h0;
    events_seen = 32'h0;
    events_allowed = 32'h0;
    irq_mask_value = 32'h0;
    irq_rise_edge = 0;
    irq_rise_time = 0.0;
    agc_expected = 5'd16;
    agc_enabled = 0;
    agc_violations = 0;
    agc_level = 5'd16;
    agc_direction = 0;
    agc_first_end = 0;
    agc_steps = 0;
    agc_windows = 0;
    agc_reset_misses = 0;
    fe_resetting = 0;
    seeded_mask = 0;
    lock_threshold = 32'h0;
    track_dumps = 0;
    watchdog_ns = 40ms;
    void'($value$plusargs("test=%s", test_name));
    tck_running = (test_name == "jtag" || test_name == "resets_chip" || test_name == "resets_fe");
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    case (test_name)
      "workload": watchdog_ns = 30ms;
      "track":    watchdog_ns = 30ms;
      "live":     watchdog_ns = 1400ms;
      default:    watchdog_ns = 12ms;
    endcase
    stim_required = 0;
    capture_count = 0;
    fork
      begin
        #(watchdog_ns);
        fail("watchdog expired");
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    case (test_name)
      "workload":    run_workload();
      "short":       run_short();
      "idle":        run_idle();
      "track":       run_track();
      "dwells":      run_dwells();
      "resets_chip": run_resets_chip();
      "resets_fe":   run_resets_fe();
      "spi":         run_spi();
      "jtag":        run_jtag();
      "live":        run_live();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Later work may run past the end of the case stimulus into noise.
  task automatic release_stimulus();
    if (source.past_end > 0 && stim_required)
      fail($sformatf("the run went %0d raw samples past the end of the stimulus", source.past_end));
    stim_required = 0;
  endtask

  task automatic finish_run();
    int total;
    if (source.past_end > 0 && stim_required)
      fail($sformatf("the run went %0d raw samples past the end of the stimulus", source.past_end));
    if (agc_violations > 1)
      fail($sformatf("trx_agc left the manual gain %0d times in all", agc_violations));
    if (agc_reset_misses > 1)
      fail($sformatf("trx_agc missed the reset gain after %0d front-end resets with the AGC on", agc_reset_misses));
    total = errors + spi.errors + jtag.errors;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total);
    $finish;
  endtask

endmodule
