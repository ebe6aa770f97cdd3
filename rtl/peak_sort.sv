// Eight strongest bins of the last dwell, sorted from the largest.
module peak_sort (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          list_clear,
  input  logic          list_publish,

  input  logic          sort_valid,
  input  logic [15:0]   sort_value,
  input  logic [12:0]   sort_hyp,

  output logic [7:0]    list_valid,
  output logic [127:0]  list_value_flat,
  output logic [103:0]  list_hyp_flat
);

  // WORKING LIST
  logic [7:0]  work_valid;
  logic [15:0] work_value [8];
  logic [12:0] work_hyp [8];

  // A value goes in above the first entry that is empty or strictly smaller. Valid
  // entries stay packed from entry 0, so the places above are a run from the bottom.
  logic [7:0]  above;
  logic [7:0]  next_valid;
  logic [15:0] next_value [8];
  logic [12:0] next_hyp [8];

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      above[e] = !work_valid[e] || sort_value > work_value[e];
    end
    for (int e = 0; e < 8; e++) begin
      next_valid[e] = work_valid[e];
      next_value[e] = work_value[e];
      next_hyp[e] = work_hyp[e];
      if (sort_valid && above[e]) begin
        if (e > 0 && above[e - 1]) begin
          next_valid[e] = work_valid[e - 1];
          next_value[e] = work_value[e - 1];
          next_hyp[e] = work_hyp[e - 1];
        end else begin
          next_valid[e] = 1'b1;
          next_value[e] = sort_value;
          next_hyp[e] = sort_hyp;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_valid <= 8'd0;
      for (int e = 0; e < 8; e++) begin
        work_value[e] <= 16'd0;
        work_hyp[e] <= 13'd0;
      end
    end else if (list_clear) begin
      work_valid <= 8'd0;
    end else begin
      work_valid <= next_valid;
      for (int e = 0; e < 8; e++) begin
        work_value[e] <= next_value[e];
        work_hyp[e] <= next_hyp[e];
      end
    end
  end

  // PUBLISHED LIST
  // The copy takes the next state, because the last value of the dwell enters in the
  // publish cycle, the same in which search_ctrl loads the settings kept with the list.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid <= 8'd0;
      list_value_flat <= '0;
      list_hyp_flat <= '0;
    end else if (list_publish) begin
      list_valid <= next_valid;
      for (int e = 0; e < 8; e++) begin
        list_value_flat[16 * e +: 16] <= next_value[e];
        list_hyp_flat[13 * e +: 13] <= next_hyp[e];
      end
    end
  end

endmodule
