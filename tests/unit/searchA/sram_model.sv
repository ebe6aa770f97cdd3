// Behavioural memory with the wrapper's two-cycle read latency, for unit benches only.
module sram_model #(
  parameter int WORDS = 512,
  parameter int WIDTH = 64
) (
  input  logic                     clk,
  input  logic                     men,
  input  logic                     wen,
  input  logic                     ren,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [WIDTH-1:0]         din,
  output logic [WIDTH-1:0]         dout
);

  logic [WIDTH-1:0] mem [WORDS];
  logic [WIDTH-1:0] macro_out;

  always_ff @(posedge clk) begin
    if (men & wen)
      mem[addr] <= din;
    if (men & ren)
      macro_out <= mem[addr];
    dout <= macro_out;
  end

  // Both enables at once never happen in the design
  always @(posedge clk)
    if (men & wen & ren)
      $error("%m: read and write in one cycle");

endmodule
