// Scan shift testbench: drives every chain with its own pseudo-random stream and records scan_out.
`timescale 1ns / 1ps
module scan_shift_tb;

  localparam realtime HALF_PERIOD = 25.0;   // 20 MHz on clk and sample_clk alike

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

  // PATTERN SOURCES
  // One 16-bit Galois LFSR a chain, each from its own seed, so that a stream
  // matches itself at no offset but zero within the run.
  logic [15:0] lfsr [4];
  int          cycles;
  int          trace;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 4000;
    trace = $fopen("shift_trace.txt", "w");
    lfsr[0] = 16'hACE1;
    lfsr[1] = 16'h1D2B;
    lfsr[2] = 16'h6F35;
    lfsr[3] = 16'hB4C7;
    clk = 1'b0;
    scan_in = 4'b0000;
  end

  // The macro models of the check sample their enables at the rising edges
  // of this clock by its path, scan_shift_tb.clk, so the name must stay.
  always #(HALF_PERIOD) clk = ~clk;

  // DRIVE AND RECORD
  // The next bit is applied and scan_out read at the falling edge, half a
  // period away from the capturing edge. A line holds the bit that the next
  // rising edge takes in and what the last rising edge shifted out.
  int   cycle = 0;
  logic [3:0] shifted_out;
  always @(negedge clk) begin
    shifted_out = scan_out;
    for (int chain = 0; chain < 4; chain++) begin
      scan_in[chain] = lfsr[chain][0];
      lfsr[chain] = {1'b0, lfsr[chain][15:1]} ^ (lfsr[chain][0] ? 16'hB400 : 16'h0000);
    end
    $fdisplay(trace, "%b %b", scan_in, shifted_out);
    cycle++;
    if (cycle == cycles) begin
      $fclose(trace);
      $finish;
    end
  end

endmodule
