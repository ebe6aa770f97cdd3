// Single-port 512x32 SRAM with a registered read port and the BIST port.
module sram_512x32 (
  input  logic        clk,
  input  logic        shift_hold,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic        ungated_clk,    // checks only
  input  logic        rst_n           // checks only
);

  logic [31:0] macro_dout;

  // SCAN SHIFT HOLD
  // While the chains shift (test_mode and scan_en both high), every enable
  // of the macro, functional and BIST, is held inactive, so that the
  // shifting flops that drive them do not access the array.
  logic hold_n;
  assign hold_n = ~shift_hold;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(men & hold_n),
    .A_WEN(wen & hold_n),
    .A_REN(ren & hold_n),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men & hold_n),
    .A_BIST_WEN(bist_wen & hold_n),
    .A_BIST_REN(bist_ren & hold_n),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM({32{1'b1}})
  );

  // output register at the macro pins
  always_ff @(posedge clk) begin
    dout <= macro_dout;
  end

  // BIST SELECT
  // Neither enable may be high in the cycle before, at or after a change of bist_en.
  // The checks sample on the clock ahead of the unit's gate, because after a closed
  // gate the macro's previous edge may lie thousands of cycles back. They rest in
  // rst_n, which clears bist_en at once without the guard cycles.
  assert property (@(posedge ungated_clk) disable iff (!rst_n)
                   bist_en != $past(bist_en) |-> !(men || bist_men || $past(men) || $past(bist_men)))
    else $error("%m: an enable is high at or before a change of bist_en");
  assert property (@(posedge ungated_clk) disable iff (!rst_n)
                   $past(bist_en) != $past(bist_en, 2) |-> !(men || bist_men))
    else $error("%m: an enable is high after a change of bist_en");

endmodule
