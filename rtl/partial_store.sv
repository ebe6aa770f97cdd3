// Ping-pong partial memories between the correlator drain and the FFT reads.
module partial_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        part_wr_en,
  input  logic        part_wr_half,
  input  logic [8:0]  part_wr_addr,
  input  logic [31:0] part_wr_data,
  input  logic        part_rd_en,
  input  logic        part_rd_half,
  input  logic [8:0]  part_rd_addr,
  output logic [31:0] part_rd_data,
  output logic        part0_men,
  output logic        part0_wen,
  output logic        part0_ren,
  output logic [8:0]  part0_addr,
  output logic [31:0] part0_din,
  input  logic [31:0] part0_dout,
  output logic        part1_men,
  output logic        part1_wen,
  output logic        part1_ren,
  output logic [8:0]  part1_addr,
  output logic [31:0] part1_din,
  input  logic [31:0] part1_dout
);

  // MACRO SELECT
  logic write0;
  logic write1;
  logic read0;
  logic read1;

  assign write0 = part_wr_en & ~part_wr_half;
  assign write1 = part_wr_en & part_wr_half;
  assign read0 = part_rd_en & ~part_rd_half;
  assign read1 = part_rd_en & part_rd_half;

  // A write wins if both ports ever meet on one macro; the sequencing keeps them apart.
  assign part0_men = write0 | read0;
  assign part0_wen = write0;
  assign part0_ren = read0 & ~write0;
  assign part0_addr = write0 ? part_wr_addr : part_rd_addr;
  assign part0_din = part_wr_data;

  assign part1_men = write1 | read1;
  assign part1_wen = write1;
  assign part1_ren = read1 & ~write1;
  assign part1_addr = write1 ? part_wr_addr : part_rd_addr;
  assign part1_din = part_wr_data;

  // READ DATA
  logic [1:0] read_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_half <= '0;
    else if (part_rd_en)
      read_half <= {read_half[0], part_rd_half};
    else
      read_half <= {read_half[0], read_half[0]};
  end

  assign part_rd_data = read_half[1] ? part1_dout : part0_dout;

endmodule
