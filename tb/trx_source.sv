// Transceiver sample source: case stimulus with a hold of 16 raw samples a line, or noise.
`timescale 1ns / 1ps
module trx_source (
  input  logic       sample_clk,
  input  logic       rst_n,
  output logic [3:0] trx_i,
  output logic [3:0] trx_q
);

  localparam int MAX_LINES = 65536;

  logic [7:0] stim [0:MAX_LINES-1];
  int         lines;
  bit         from_file;
  int         edges;                 // rising edges since rst_n rose
  longint     raw_next;              // raw sample that the next edge registers
  longint     block;                 // stimulus line of raw_next
  int         past_end;
  logic [7:0] noise;

  initial begin
    lines = 0;
    from_file = 0;
    edges = 0;
    raw_next = -2;
    block = 0;
    past_end = 0;
    noise = 8'h00;
    trx_i = 4'h0;
    trx_q = 4'h0;
  end

  // CASE LOADING
  task automatic load(input string path);
    int fd;
    string line;
    int value;
    for (int n = 0; n < MAX_LINES; n++)
      stim[n] = 8'h00;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("BENCH FAIL: cannot open %s", path);
      $finish;
    end
    lines = 0;
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() == 0 || line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h", value) == 1) begin
        if (lines < MAX_LINES)
          stim[lines] = value[7:0];
        lines++;
      end
    end
    $fclose(fd);
    if (lines > MAX_LINES) begin
      $display("BENCH FAIL: %s has %0d lines, more than %0d", path, lines, MAX_LINES);
      $finish;
    end
    from_file = 1;
  endtask

  // ALIGNMENT
  // The reset synchronizer of sample_clk releases at the second rising edge after
  // rst_n rises, so the third edge registers raw sample 0.
  always @(negedge rst_n)
    edges = 0;

  always @(posedge sample_clk) begin
    if (rst_n)
      edges++;
    else
      edges = 0;
    raw_next = longint'(edges) - 2;
    block = raw_next >>> 4;
  end

  // The falling edge lies inside the 25 ns input delay and needs no time step of its own.
  always @(negedge sample_clk)
    drive();

  task automatic drive();
    logic [7:0] value;
    if (from_file && block >= 0 && block < lines)
      value = stim[block];
    else if (from_file && block < 0)
      value = stim[0];
    else begin
      if (raw_next[3:0] == 4'd0 || block < 0)
        noise = 8'($urandom);
      value = noise;
      if (from_file && block >= lines)
        past_end++;
    end
    trx_i = value[7:4];
    trx_q = value[3:0];
  endtask

endmodule
