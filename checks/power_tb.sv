// Top-level testbench wrapper that ends a run at its power window and follows the BIST at the pads.
`timescale 1ns / 1ps

module power_tb;

  bowsprit_tb bench ();

  // WINDOW
  // The simulator writes the activity from the window's start to the end of the run,
  // so the run ends at the window's end.
  real window_from_ns;
  real stop_ns;

  initial begin
    window_from_ns = -1.0;
    stop_ns = 0.0;
    void'($value$plusargs("window_from_ns=%f", window_from_ns));
    void'($value$plusargs("stop_ns=%f", stop_ns));
    if (stop_ns > 0.0) begin
      #(stop_ns);
      $display("POWER stopped_ns %0.3f", $realtime);
      $finish;
    end
  end

  // MEMORY BIST SEEN AT THE PADS
  // The TAP is followed from tck, tms, tdi and tdo. A march starts at Update-DR of
  // the MBIST register with bit 0 shifted in high. It is done at the rise of irq
  // (BIST_DONE, every event unmasked) that the next poll finds still high with the
  // done bit set. Without such a rise the poll's own time is taken.
  localparam logic [3:0] IR_MBIST = 4'b1000;

  typedef enum logic [3:0] {
    RESET, IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t  tap_state;
  logic [3:0]  ir_shift;
  logic [3:0]  ir;
  int          dr_bits;
  logic        dr_first_in;
  logic        dr_first_out;
  int          marches_started;
  int          marches_done;
  bit          march_running;
  realtime     irq_rise;
  bit          irq_high_since_rise;

  initial begin
    tap_state = RESET;
    ir = 4'b0001;
    marches_started = 0;
    marches_done = 0;
    march_running = 0;
    irq_rise = 0.0;
    irq_high_since_rise = 0;
  end

  always @(negedge bench.trst_n) begin
    tap_state <= RESET;
    ir <= 4'b0001;
  end

  always @(posedge bench.irq) begin
    irq_rise = $realtime;
    irq_high_since_rise = 1;
    if (window_from_ns >= 0.0 && $realtime >= window_from_ns - 1.0)
      $display("POWER irq_rise_ns %0.3f", $realtime);
  end

  always @(negedge bench.irq)
    irq_high_since_rise = 0;

  always @(posedge bench.tck) begin
    if (bench.trst_n === 1'b1) begin
      case (tap_state)
        SHIFT_IR: ir_shift <= {bench.tdi, ir_shift[3:1]};
        SHIFT_DR: begin
          if (dr_bits == 0) begin
            dr_first_in <= bench.tdi;
            dr_first_out <= bench.tdo;
          end
          dr_bits <= dr_bits + 1;
        end
        default: ;
      endcase
      case (tap_state)
        RESET:      tap_state <= bench.tms ? RESET : IDLE;
        IDLE:       tap_state <= bench.tms ? SELECT_DR : IDLE;
        SELECT_DR:  tap_state <= bench.tms ? SELECT_IR : CAPTURE_DR;
        CAPTURE_DR: tap_state <= bench.tms ? EXIT1_DR : SHIFT_DR;
        SHIFT_DR:   tap_state <= bench.tms ? EXIT1_DR : SHIFT_DR;
        EXIT1_DR:   tap_state <= bench.tms ? UPDATE_DR : PAUSE_DR;
        PAUSE_DR:   tap_state <= bench.tms ? EXIT2_DR : PAUSE_DR;
        EXIT2_DR:   tap_state <= bench.tms ? UPDATE_DR : SHIFT_DR;
        UPDATE_DR:  tap_state <= bench.tms ? SELECT_DR : IDLE;
        SELECT_IR:  tap_state <= bench.tms ? RESET : CAPTURE_IR;
        CAPTURE_IR: tap_state <= bench.tms ? EXIT1_IR : SHIFT_IR;
        SHIFT_IR:   tap_state <= bench.tms ? EXIT1_IR : SHIFT_IR;
        EXIT1_IR:   tap_state <= bench.tms ? UPDATE_IR : PAUSE_IR;
        PAUSE_IR:   tap_state <= bench.tms ? EXIT2_IR : PAUSE_IR;
        EXIT2_IR:   tap_state <= bench.tms ? UPDATE_IR : SHIFT_IR;
        UPDATE_IR:  tap_state <= bench.tms ? SELECT_DR : IDLE;
      endcase
      if (tap_state == RESET)
        ir <= 4'b0001;
      if (tap_state == CAPTURE_DR)
        dr_bits <= 0;
      if (tap_state == UPDATE_IR)
        ir <= ir_shift;
    end
  end

  // Update-DR and the poll's result are read on the falling edge, once the shift has settled.
  always @(negedge bench.tck) begin
    if (tap_state == UPDATE_DR && ir == IR_MBIST && dr_bits > 0) begin
      if (march_running && dr_first_out === 1'b1) begin
        march_running = 0;
        marches_done++;
        if (irq_high_since_rise && irq_rise > 0.0)
          $display("POWER bist_done_ns %0d %0d irq", marches_done, longint'(irq_rise));
        else
          $display("POWER bist_done_ns %0d %0d poll", marches_done, longint'($realtime));
      end
      if (dr_first_in === 1'b1) begin
        march_running = 1;
        marches_started++;
        irq_high_since_rise = 0;
        $display("POWER bist_start_ns %0d %0d", marches_started, longint'($realtime));
      end
    end
  end

endmodule

// MACRO CLOCK EDGES
// Every macro's clock pins are followed through a bound copy of this module, so that
// the count needs no instance names.
bind RM_IHPSG13_1P_512x64_c2_bm_bist macro_clock_edges clock_edges (.*);
bind RM_IHPSG13_1P_512x32_c2_bm_bist macro_clock_edges clock_edges (.*);
bind RM_IHPSG13_1P_256x32_c2_bm_bist macro_clock_edges clock_edges (.*);

// Counts the rising edges of A_CLK and A_BIST_CLK inside the window by the state of their
// port's enables at the edge, as the memory samples them. In every run it also gives the
// first rise of A_BIST_EN and its first fall after that, which bound the macro's march phase.
module macro_clock_edges (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN,
  input logic A_BIST_CLK,
  input logic A_BIST_MEN,
  input logic A_BIST_WEN,
  input logic A_BIST_REN,
  input logic A_BIST_EN
);

  real    window_from_ns;
  real    stop_ns;
  longint clk_edges [8];
  longint bist_clk_edges [8];
  longint clk_unknown;
  longint bist_clk_unknown;

  initial begin
    window_from_ns = -1.0;
    stop_ns = 0.0;
    void'($value$plusargs("window_from_ns=%f", window_from_ns));
    void'($value$plusargs("stop_ns=%f", stop_ns));
  end

  // FIRST MARCH PHASE
  realtime bist_en_rise;
  realtime bist_en_fall;
  bit      bist_en_risen;
  bit      bist_en_fallen;

  always @(A_BIST_EN)
    if (A_BIST_EN === 1'b1 && !bist_en_risen) begin
      bist_en_rise = $realtime;
      bist_en_risen = 1;
    end else if (A_BIST_EN === 1'b0 && bist_en_risen && !bist_en_fallen) begin
      bist_en_fall = $realtime;
      bist_en_fallen = 1;
    end

  function automatic bit in_window();
    return stop_ns > 0.0 && $realtime >= window_from_ns && $realtime < stop_ns;
  endfunction

  always @(posedge A_CLK)
    if (in_window()) begin
      if ($isunknown({A_CLK, A_MEN, A_WEN, A_REN}))
        clk_unknown++;
      else
        clk_edges[{A_MEN, A_WEN, A_REN}]++;
    end

  always @(posedge A_BIST_CLK)
    if (in_window()) begin
      if ($isunknown({A_BIST_CLK, A_BIST_MEN, A_BIST_WEN, A_BIST_REN}))
        bist_clk_unknown++;
      else
        bist_clk_edges[{A_BIST_MEN, A_BIST_WEN, A_BIST_REN}]++;
    end

  // The phase in every run, then in a window run one line per pin and enable state and
  // the edges with an unknown clock or enable
  final begin
    $display("POWER bist_en %m rise %s fall %s",
             bist_en_risen ? $sformatf("%0.3f", bist_en_rise) : "none",
             bist_en_fallen ? $sformatf("%0.3f", bist_en_fall) : "none");
    if (stop_ns > 0.0) begin
      for (int state = 0; state < 8; state++)
        $display("POWER macro_edges %m A_CLK A_MEN=%b A_WEN=%b A_REN=%b %0d",
                 state[2], state[1], state[0], clk_edges[state]);
      $display("POWER macro_edges %m A_CLK unknown %0d", clk_unknown);
      for (int state = 0; state < 8; state++)
        $display("POWER macro_edges %m A_BIST_CLK A_BIST_MEN=%b A_BIST_WEN=%b A_BIST_REN=%b %0d",
                 state[2], state[1], state[0], bist_clk_edges[state]);
      $display("POWER macro_edges %m A_BIST_CLK unknown %0d", bist_clk_unknown);
    end
  end

endmodule

// Scan shift bench for power: the tester's 20 MHz shift with every chain fed a pseudo-random stream.
module power_shift_tb;

  localparam realtime HALF_PERIOD = 25.0;   // 20 MHz on clk and sample_clk alike
  localparam int      HISTORY = 16384;      // cycles kept of each stream
  localparam int      MATCH = 64;           // bits that fix a chain's delay

  logic       clk;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;
  wire        spi_miso;
  wire        irq;
  wire        tdo;
  wire  [4:0] trx_agc;

  bowsprit dut (
    .clk(clk),
    .sample_clk(clk),
    .rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .spi_sck(1'b0),
    .spi_cs_n(1'b1),
    .spi_mosi(1'b0),
    .spi_miso(spi_miso),
    .irq(irq),
    .tck(1'b0),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(tdo),
    .trst_n(1'b0),
    .trx_i(4'd0),
    .trx_q(4'd0),
    .trx_agc(trx_agc)
  );

  // WINDOW
  real window_from_ns;
  real stop_ns;

  initial begin
    window_from_ns = -1.0;
    stop_ns = 0.0;
    void'($value$plusargs("window_from_ns=%f", window_from_ns));
    void'($value$plusargs("stop_ns=%f", stop_ns));
    clk = 1'b0;
    scan_in = 4'b0000;
  end

  always #(HALF_PERIOD) clk = ~clk;

  // PATTERN SOURCES
  logic [15:0] lfsr [4] = '{16'hACE1, 16'h1D2B, 16'h6F35, 16'hB4C7};
  logic [3:0]  sent [HISTORY];
  logic [3:0]  received [HISTORY];
  int          cycle = 0;
  int          delay [4] = '{0, 0, 0, 0};
  int          mismatches [4] = '{0, 0, 0, 0};
  int          unknown [4] = '{0, 0, 0, 0};
  int          checked = 0;
  bit          delays_found = 0;

  // SHIFT AND COMPARE
  // The next bit is applied and scan_out read at the falling edge, as the scan check
  // does. At the window's start each chain's delay is found from the last MATCH bits,
  // and in the window every scan_out bit must repeat scan_in after that delay.
  always @(negedge clk) begin
    received[cycle % HISTORY] = scan_out;
    for (int chain = 0; chain < 4; chain++) begin
      scan_in[chain] = lfsr[chain][0];
      lfsr[chain] = {1'b0, lfsr[chain][15:1]} ^ (lfsr[chain][0] ? 16'hB400 : 16'h0000);
    end
    sent[cycle % HISTORY] = scan_in;
    if (window_from_ns >= 0.0 && $realtime >= window_from_ns) begin
      if (!delays_found) begin
        for (int chain = 0; chain < 4; chain++)
          for (int lag = 1; lag < HISTORY - MATCH && lag < cycle - MATCH && delay[chain] == 0; lag++) begin
            automatic bit same = 1;
            for (int bit_index = 0; bit_index < MATCH; bit_index++)
              if (received[(cycle - bit_index) % HISTORY][chain] !== sent[(cycle - bit_index - lag) % HISTORY][chain])
                same = 0;
            if (same)
              delay[chain] = lag;
          end
        delays_found = 1;
      end
      for (int chain = 0; chain < 4; chain++)
        if ($isunknown(scan_out[chain]))
          unknown[chain]++;
        else if (delay[chain] == 0 || scan_out[chain] !== sent[(cycle - delay[chain]) % HISTORY][chain])
          mismatches[chain]++;
      checked++;
    end
    cycle++;
  end

  initial begin
    wait (stop_ns > 0.0);
    #(stop_ns);
    for (int chain = 0; chain < 4; chain++)
      $display("POWER shift chain %0d delay %0d checked %0d mismatches %0d unknown %0d",
               chain, delay[chain], checked, mismatches[chain], unknown[chain]);
    $display("POWER stopped_ns %0.3f", $realtime);
    $finish;
  end

endmodule
