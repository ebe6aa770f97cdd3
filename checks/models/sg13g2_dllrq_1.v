// Behavioural model of the kit's low-transparent latch with reset, used as the scan lockup latch.
module sg13g2_dllrq_1 (
  output reg Q,
  input      D,
  input      GATE_N,
  input      RESET_B
);

  always @*
    if (!RESET_B)
      Q = 1'b0;
    else if (!GATE_N)
      Q = D;

endmodule
