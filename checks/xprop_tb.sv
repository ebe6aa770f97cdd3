// Four-state reset testbench: every flop starts unknown, and no control output may stay unknown after the resets.
`timescale 1ns / 1ps
module xprop_tb;

  localparam realtime CLK_HALF    = 4.3475;   // 115 MHz
  localparam realtime SAMPLE_HALF = 19.2305;  // 26 MHz
  localparam realtime TCK_HALF    = 50.0;     // 10 MHz
  localparam realtime SCK_HALF    = 62.5;     // 8 MHz
  localparam logic [31:0] CHIP_ID = 32'hB05A0001;
  localparam logic [31:0] IDCODE  = 32'h1B05A001;
  localparam logic [7:0]  STATUS_IDLE = 8'hA0;

  logic       clk = 1'b0;
  logic       sample_clk = 1'b0;
  logic       tck = 1'b0;
  logic       rst_n = 1'b0;
  logic       trst_n = 1'b0;
  logic       tms = 1'b1;
  logic       tdi = 1'b0;
  logic       spi_sck = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  logic [3:0] trx_i = 4'd0;
  logic [3:0] trx_q = 4'd0;
  wire        spi_miso;
  wire        irq;
  wire        tdo;
  wire  [4:0] trx_agc;
  wire  [3:0] scan_out;

  bowsprit dut (
    .clk(clk),
    .sample_clk(sample_clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'b0000),
    .scan_out(scan_out),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .trx_i(trx_i),
    .trx_q(trx_q),
    .trx_agc(trx_agc)
  );

  always #(CLK_HALF) clk = ~clk;
  always #(SAMPLE_HALF) sample_clk = ~sample_clk;
  always #(TCK_HALF) tck = ~tck;

  // Transceiver samples change at the falling edge of the sample clock.
  always @(negedge sample_clk) begin
    trx_i <= trx_i + 4'd3;
    trx_q <= trx_q - 4'd5;
  end

  // RESETS
  // Both resets are asserted from time zero for the given lengths.
  realtime rst_ns;
  realtime trst_ns;
  realtime window_ns;
  realtime released;
  int      errors = 0;
  int      samples = 0;
  bit      checking = 1'b0;

  initial begin
    if (!$value$plusargs("rst_ns=%f", rst_ns))
      rst_ns = 100.0;
    if (!$value$plusargs("trst_ns=%f", trst_ns))
      trst_ns = 100.0;
    if (!$value$plusargs("window_ns=%f", window_ns))
      window_ns = 25000.0;
    fork
      #(rst_ns) rst_n = 1'b1;
      #(trst_ns) trst_n = 1'b1;
    join
    released = $realtime;
  end

  // Assertion acts without a clock, so the outputs must be known from the
  // first nanosecond on, in reset as well as after it.
  initial begin
    #1;
    checking = 1'b1;
  end

  // CONTROL OUTPUTS
  wire [13:0] control = {spi_miso, irq, dut.u_pad_tdo.c2p, dut.u_pad_tdo.c2p_en, trx_agc, scan_out};

  task automatic check_control(input string where);
    if (!checking)
      return;
    samples++;
    if ($isunknown(control)) begin
      errors++;
      if (errors <= 20)
        $display("XPROP UNKNOWN %0.3f ns (%s): spi_miso %b irq %b tdo %b tdo_en %b trx_agc %b scan_out %b",
                 $realtime, where, spi_miso, irq, dut.u_pad_tdo.c2p, dut.u_pad_tdo.c2p_en, trx_agc, scan_out);
    end
  endtask

  always @(negedge clk) check_control("clk");
  always @(control) begin
    #0.001;
    check_control("change");
  end

  // SPI READS
  task automatic spi_read(input logic [11:0] address, output logic [7:0] status, output logic [31:0] data);
    logic [7:0]  command [2];
    logic [39:0] received;
    command[0] = {1'b1, 3'd0, address[11:8]};
    command[1] = address[7:0];
    spi_cs_n = 1'b0;
    for (int n = 0; n < 56; n++) begin
      spi_mosi = (n < 16) ? command[n / 8][7 - n % 8] : 1'b0;
      #(SCK_HALF);
      spi_sck = 1'b1;
      if (n >= 16)
        received[55 - n] = spi_miso;
      #(SCK_HALF);
      spi_sck = 1'b0;
    end
    #(SCK_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(4 * SCK_HALF);
    status = received[39:32];
    data = received[31:0];
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input bit exact);
    logic [7:0]  status;
    logic [31:0] data;
    spi_read(address, status, data);
    if ($isunknown({status, data}) || status !== STATUS_IDLE || (exact && data !== expected)) begin
      errors++;
      $display("XPROP READ FAIL %0.3f ns: register 0x%03h status %h data %h", $realtime, address, status, data);
    end else begin
      $display("XPROP READ %0.3f ns: register 0x%03h status %h data %h", $realtime, address, status, data);
    end
  endtask

  // JTAG IDCODE
  // tms and tdi change at the falling edge of tck, tdo is read before the rising one.
  task automatic tap_step(input bit mode, output bit out);
    @(negedge tck);
    tms = mode;
    #(TCK_HALF - 1.0);
    out = tdo;
  endtask

  task automatic read_idcode();
    bit          out;
    logic [31:0] code;
    tap_step(1'b0, out);                 // Run-Test/Idle
    tap_step(1'b1, out);                 // Select-DR
    tap_step(1'b0, out);                 // Capture-DR
    tap_step(1'b0, out);                 // Shift-DR
    for (int n = 0; n < 32; n++) begin
      tap_step(n == 31, out);
      code[n] = out;
    end
    tap_step(1'b1, out);                 // Update-DR
    tap_step(1'b0, out);                 // Run-Test/Idle
    if (code !== IDCODE) begin
      errors++;
      $display("XPROP IDCODE FAIL %0.3f ns: %h", $realtime, code);
    end else begin
      $display("XPROP IDCODE %0.3f ns: %h", $realtime, code);
    end
  endtask

  // SEQUENCE
  initial begin
    wait (rst_n === 1'b1 && trst_n === 1'b1);
    #1000;
    fork
      begin
        expect_read(12'h000, CHIP_ID, 1'b1);
        expect_read(12'h002, 32'd0, 1'b0);
        expect_read(12'h000, CHIP_ID, 1'b1);
      end
      read_idcode();
    join
    if ($realtime < released + window_ns)
      #(released + window_ns - $realtime);
    $display("XPROP SUMMARY resets %0.1f/%0.1f ns, checked to %0.1f ns, %0d samples, %0d errors",
             rst_ns, trst_ns, $realtime, samples, errors);
    if (errors != 0)
      $error("XPROP FAIL");
    $finish;
  end

endmodule
