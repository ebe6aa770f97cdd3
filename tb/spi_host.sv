// SPI host for the testbench: mode 0 at 10 MHz, with the miso timing checks.
`timescale 1ns / 1ps
module spi_host (
  input  logic clk,
  input  logic rst_n,
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  // Mode 0 at 10 MHz, with spi_cs_n at its minimum distance from the spi_sck edges.
  realtime low_ns;
  realtime high_ns;
  realtime gap_ns;
  realtime setup_ns;
  int      errors;
  int      clk_edges;
  int      fall_mark;
  realtime fall_time;
  realtime last_clk_time;
  bit      fall_on_edge;
  bit      read_frame;
  int      frame_bits;
  bit      silent;                     // the bench expects this frame to be ignored

  initial begin
    low_ns = 50.0;
    high_ns = 50.0;
    gap_ns = 100.0;
    setup_ns = 50.0;
    errors = 0;
    clk_edges = 0;
    fall_mark = 0;
    fall_time = 0.0;
    last_clk_time = -1.0;
    fall_on_edge = 0;
    read_frame = 0;
    frame_bits = 0;
    silent = 0;
    sck = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
  end

  task automatic report(input string message);
    errors++;
    $display("BENCH FAIL: %0.3f ns spi: %s", $realtime, message);
  endtask

  // FRAME PRIMITIVES
  task automatic begin_frame();
    if (miso !== 1'b0)
      report("miso not 0 before the frame");
    frame_bits = 0;
    read_frame = 0;
    cs_n = 1'b0;
  endtask

  task automatic transfer_bit(input bit out, output bit in);
    if (frame_bits == 0)
      read_frame = out;
    #5ns;
    mosi = out;
    #(((frame_bits == 0) ? setup_ns : low_ns) - 5.0);
    sck = 1'b1;
    in = miso;
    if ((frame_bits < 16 || !read_frame || silent) && in !== 1'b0)
      report($sformatf("miso %b at bit %0d of a %s frame", in, frame_bits, read_frame ? "read" : "write"));
    frame_bits++;
    #(high_ns);
    sck = 1'b0;
  endtask

  task automatic transfer_byte(input logic [7:0] out, output logic [7:0] in);
    bit b;
    for (int n = 7; n >= 0; n--) begin
      transfer_bit(out[n], b);
      in[n] = b;
    end
  endtask

  task automatic end_frame();
    #(low_ns);
    cs_n = 1'b1;
    mosi = 1'b0;
    #(gap_ns);
  endtask

  // FRAME ENGINE
  // The bench fills tx_bytes and raises request; one process runs every frame, so
  // that frames are not expanded at each call.
  logic [7:0] tx_bytes [0:1279];
  logic [7:0] rx_bytes [0:1279];
  int         frame_bytes;
  int         cut_bits;                // bits sent before spi_cs_n rises, -1 for the whole frame
  bit         silent_next;
  bit         request;

  initial begin
    frame_bytes = 0;
    cut_bits = -1;
    silent_next = 0;
    request = 0;
  end

  task automatic start(input int bytes, input int cut, input bit quiet);
    frame_bytes = bytes;
    cut_bits = cut;
    silent_next = quiet;
    request = 1;
  endtask

  task automatic finish();
    while (request)
      @(request);
  endtask

  always begin
    bit b;
    // an event control, because the simulator polls wait() at every evaluation
    while (!request)
      @(request);
    begin_frame();
    silent = silent_next;
    for (int n = 0; n < 8 * frame_bytes; n++) begin
      if (cut_bits >= 0 && n >= cut_bits)
        break;
      transfer_bit(tx_bytes[n >> 3][7 - (n & 7)], b);
      rx_bytes[n >> 3][7 - (n & 7)] = b;
    end
    end_frame();
    request = 0;
  end

  // MISO TIMING
  always @(posedge clk) begin
    clk_edges++;
    last_clk_time = $realtime;
  end

  always @(negedge sck) begin
    fall_mark = clk_edges;
    fall_time = $realtime;
    fall_on_edge = (last_clk_time == $realtime);
  end

  // miso changes at the third or fourth rising edge of clk after spi_sck falls, at most
  // 35 ns after it. A fall on a clk edge may count that edge on either side.
  always @(miso) begin
    int      cycles;
    realtime delay;
    if (!rst_n) begin
      #1ps;
      if (miso !== 1'b0 && !rst_n)
        report("miso not 0 in reset");
    end else if (cs_n) begin
      if (miso !== 1'b0)
        report("miso rose while spi_cs_n is high");
    end else begin
      cycles = clk_edges - fall_mark;
      delay = $realtime - fall_time;
      if (cycles < (fall_on_edge ? 2 : 3) || cycles > (fall_on_edge ? 5 : 4) || delay > 35.0)
        report($sformatf("miso changed %0d clk cycles (%0.3f ns) after spi_sck fell, 3 to 4 cycles and 35 ns allowed",
                         cycles, delay));
    end
  end

  always @(negedge rst_n) begin
    #1ps;
    if (miso !== 1'b0)
      report("miso not 0 at reset");
  end

endmodule
