// Reset synchronizer with asynchronous assertion and a two-flop release.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // SCAN BYPASS
  // A kit mux keeps the pad reset off the functional path. Written as logic,
  // synthesis adds the consensus term rst_n & stage2, which no case analysis
  // on test_mode removes, and the raw reset then reaches every clear.
  sg13g2_mux2_1 u_bypass (
    .X(rst_sync_n),
    .A0(stage2),
    .A1(rst_n),
    .S(test_mode)
  );

endmodule
