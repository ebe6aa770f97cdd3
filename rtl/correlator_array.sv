// Parallel code-phase correlators whose shadow chain drains partials into the partial store.
module correlator_array #(
  parameter int NUM_PHASES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        search_clear,
  input  logic [6:0]  rot_ctrl,         // [0] valid [1] pass_first [2] slice [3] partial_first [4] load [5] dump [6] dump_last
  input  logic [19:0] rot_i_flat,
  input  logic [19:0] rot_q_flat,
  input  logic [3:0]  window_nibble,
  input  logic [39:0] window_preload,
  input  logic [1:0]  window_offset,
  output logic        window_shift,
  output logic        window_load,
  output logic        part_wr_en,
  output logic        part_wr_half,
  output logic [8:0]  part_wr_addr,
  output logic [31:0] part_wr_data,
  output logic        drain_done,
  output logic        busy
);

  localparam int WINDOW_BITS = 4 * ((NUM_PHASES + 9) / 4);
  localparam int GROUPS = (NUM_PHASES + 7) / 8;

  // CODE WINDOW
  // The four replica bits of a phase are held as two signs and two pair
  // choices in registers of the phase, to keep each window bit to a few loads
  // and the decode out of the accumulate cycle. The restart flag is copied per
  // phase for the same reason.
  logic [WINDOW_BITS-1:0] window;
  logic [1:0]             offset;
  logic [WINDOW_BITS-1:0] window_aligned;
  logic [NUM_PHASES-1:0][1:0] phase_negate;
  logic [NUM_PHASES-1:0][1:0] phase_differ;
  logic [NUM_PHASES-1:0]      phase_first;

  assign window_load = rot_ctrl[4];
  assign window_shift = rot_ctrl[0] & ~rot_ctrl[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
      offset <= '0;
    end else if (window_load) begin
      window <= window_preload[WINDOW_BITS-1:0];
      offset <= window_offset;
    end else if (window_shift) begin
      window <= {window_nibble, window[WINDOW_BITS-1:4]};
    end
  end

  assign window_aligned = window >> offset;

  for (genvar k = 0; k < NUM_PHASES; k++) begin : g_select
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase_negate[k] <= '0;
        phase_differ[k] <= '0;
        phase_first[k] <= 1'b0;
      end else if (rot_ctrl[0]) begin
        phase_first[k] <= rot_ctrl[3];
        phase_negate[k] <= {window_aligned[k+2], window_aligned[k]};
        phase_differ[k] <= {window_aligned[k+3] ^ window_aligned[k+2], window_aligned[k+1] ^ window_aligned[k]};
      end
    end
  end

  // SAMPLE COPIES
  // A phase adds +-(x0 +- x1) +-(x2 +- x3). The pair sums and differences are
  // formed once and registered once for each group of eight phases. The copies
  // are equal by construction and must stay separate, so that each copy bit
  // drives eight phases only.
  logic [23:0] pairs_i;
  logic [23:0] pairs_q;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic signed [5:0] first_i;
      logic signed [5:0] second_i;
      logic signed [5:0] first_q;
      logic signed [5:0] second_q;
      first_i = 6'(signed'(rot_i_flat[10*p +: 5]));
      second_i = 6'(signed'(rot_i_flat[10*p+5 +: 5]));
      first_q = 6'(signed'(rot_q_flat[10*p +: 5]));
      second_q = 6'(signed'(rot_q_flat[10*p+5 +: 5]));
      pairs_i[12*p +: 12] = {first_i - second_i, first_i + second_i};
      pairs_q[12*p +: 12] = {first_q - second_q, first_q + second_q};
    end
  end

  logic [GROUPS-1:0][23:0] copy_i;
  logic [GROUPS-1:0][23:0] copy_q;

  for (genvar g = 0; g < GROUPS; g++) begin : g_copy
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        copy_i[g] <= '0;
        copy_q[g] <= '0;
      end else if (rot_ctrl[0]) begin
        copy_i[g] <= pairs_i;
        copy_q[g] <= pairs_q;
      end
    end
  end

  // ACCUMULATE CONTROL
  logic acc_valid;
  logic acc_dump;
  logic acc_dump_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
      acc_dump <= 1'b0;
      acc_dump_last <= 1'b0;
    end else if (search_clear) begin
      acc_valid <= 1'b0;
      acc_dump <= 1'b0;
      acc_dump_last <= 1'b0;
    end else begin
      acc_valid <= rot_ctrl[0];
      acc_dump <= rot_ctrl[5];
      acc_dump_last <= rot_ctrl[6];
    end
  end

  // PHASES
  // The register arrays of this unit are packed, so that the RTL reader of
  // the equivalence checks and synthesis name their bits alike.
  logic [NUM_PHASES-1:0][15:0] acc_i;
  logic [NUM_PHASES-1:0][15:0] acc_q;
  logic [NUM_PHASES-1:0][15:0] shadow_i;
  logic [NUM_PHASES-1:0][15:0] shadow_q;
  logic                        draining;

  for (genvar k = 0; k < NUM_PHASES; k++) begin : g_phase
    logic [1:0]         negate;
    logic [1:0]         differ;
    logic [23:0]        group_i;
    logic [23:0]        group_q;
    logic [5:0]         term_i [2];
    logic [5:0]         term_q [2];
    logic signed [15:0] base_i;
    logic signed [15:0] base_q;

    assign negate = phase_negate[k];
    assign differ = phase_differ[k];
    assign group_i = copy_i[k/8];
    assign group_q = copy_q[k/8];

    // Negation as ones' complement plus a carry in
    for (genvar p = 0; p < 2; p++) begin : g_pair
      assign term_i[p] = (differ[p] ? group_i[12*p+6 +: 6] : group_i[12*p +: 6]) ^ {6{negate[p]}};
      assign term_q[p] = (differ[p] ? group_q[12*p+6 +: 6] : group_q[12*p +: 6]) ^ {6{negate[p]}};
    end

    assign base_i = phase_first[k] ? 16'sd0 : acc_i[k];
    assign base_q = phase_first[k] ? 16'sd0 : acc_q[k];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        acc_i[k] <= '0;
        acc_q[k] <= '0;
      end else if (acc_valid) begin
        acc_i[k] <= base_i + 16'(signed'(term_i[0])) + 16'(signed'(term_i[1])) + 16'(negate[0]) + 16'(negate[1]);
        acc_q[k] <= base_q + 16'(signed'(term_q[0])) + 16'(signed'(term_q[1])) + 16'(negate[0]) + 16'(negate[1]);
      end
    end

    // Shadow chain toward phase 0
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow_i[k] <= '0;
        shadow_q[k] <= '0;
      end else if (acc_dump) begin
        shadow_i[k] <= acc_i[k];
        shadow_q[k] <= acc_q[k];
      end else if (draining) begin
        if (k == NUM_PHASES - 1) begin
          shadow_i[k] <= '0;
          shadow_q[k] <= '0;
        end else begin
          shadow_i[k] <= shadow_i[k+1];
          shadow_q[k] <= shadow_q[k+1];
        end
      end
    end
  end

  // DRAIN
  logic [3:0] partial;
  logic       half;
  logic [3:0] drain_partial;
  logic [4:0] drain_phase;
  logic       drain_half;
  logic       drain_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
      half <= 1'b0;
      draining <= 1'b0;
      drain_partial <= '0;
      drain_phase <= '0;
      drain_half <= 1'b0;
      drain_last <= 1'b0;
      drain_done <= 1'b0;
    end else if (search_clear) begin
      partial <= '0;
      half <= 1'b0;
      draining <= 1'b0;
      drain_partial <= '0;
      drain_phase <= '0;
      drain_half <= 1'b0;
      drain_last <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      drain_done <= draining & drain_last & (drain_phase == 5'(NUM_PHASES - 1));
      if (acc_dump) begin
        draining <= 1'b1;
        drain_partial <= partial;
        drain_phase <= '0;
        drain_half <= half;
        drain_last <= acc_dump_last;
        partial <= acc_dump_last ? 4'd0 : partial + 4'd1;
        half <= half ^ acc_dump_last;
      end else if (draining) begin
        drain_phase <= drain_phase + 5'd1;
        if (drain_phase == 5'(NUM_PHASES - 1))
          draining <= 1'b0;
      end
    end
  end

  assign part_wr_en = draining;
  assign part_wr_half = drain_half;
  assign part_wr_addr = {drain_partial, drain_phase};
  assign part_wr_data = {shadow_i[0], shadow_q[0]};
  assign busy = draining | acc_valid | acc_dump;

endmodule
