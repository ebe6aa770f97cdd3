// Unit testbench of peak_sort: order, ties, clearing and publishing.
`timescale 1ns / 1ps

module peak_sort_tb;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          list_clear = 1'b0;
  logic          list_publish = 1'b0;
  logic          sort_valid = 1'b0;
  logic [15:0]   sort_value = 16'd0;
  logic [12:0]   sort_hyp = 13'd0;
  logic [7:0]    list_valid;
  logic [127:0]  list_value_flat;
  logic [103:0]  list_hyp_flat;

  peak_sort dut (.*);

  always #4.3475 clk = ~clk;

  int errors = 0;

  // REFERENCE
  // Entries in arrival order of equal values: a stable sort from the largest keeps the
  // earlier entry of a tie above the later one, and a later tie never displaces it.
  typedef struct {
    logic [15:0] value;
    logic [12:0] hyp;
  } entry_t;

  entry_t model [$];
  entry_t published [$];

  task automatic model_insert(input logic [15:0] value, input logic [12:0] hyp);
    int place;
    entry_t entry;
    entry.value = value;
    entry.hyp = hyp;
    place = model.size();
    for (int e = 0; e < model.size(); e++) begin
      if (value > model[e].value) begin
        place = e;
        break;
      end
    end
    if (place < 8) begin
      model.insert(place, entry);
      if (model.size() > 8) begin
        void'(model.pop_back());
      end
    end
  endtask

  task automatic check_published(input string label);
    for (int e = 0; e < 8; e++) begin
      if (e < published.size()) begin
        if (!list_valid[e] || list_value_flat[16 * e +: 16] != published[e].value
            || list_hyp_flat[13 * e +: 13] != published[e].hyp) begin
          $display("ERROR: %s entry %0d: valid %0d value %0d hyp %h, expected %0d %h", label, e, list_valid[e],
                   list_value_flat[16 * e +: 16], list_hyp_flat[13 * e +: 13], published[e].value, published[e].hyp);
          errors++;
        end
      end else if (list_valid[e]) begin
        $display("ERROR: %s entry %0d valid, expected empty", label, e);
        errors++;
      end
    end
  endtask

  // one value a cycle, publish optionally in the cycle of the last value
  task automatic run_list(input int count, input int range, input logic publish_with_last, input string label);
    @(negedge clk);
    list_clear = 1'b1;
    @(negedge clk);
    list_clear = 1'b0;
    model.delete();
    for (int n = 0; n < count; n++) begin
      sort_valid = 1'b1;
      sort_value = 16'($urandom_range(range));
      if (range == 65535 && $urandom_range(7) == 0) begin
        sort_value = 16'hFFFF;
      end
      sort_hyp = 13'(n);
      model_insert(sort_value, sort_hyp);
      list_publish = publish_with_last && n == count - 1;
      @(negedge clk);
      // the published list holds until the next publish
      if (n % 97 == 0) begin
        check_published({label, " held"});
      end
    end
    sort_valid = 1'b0;
    if (!publish_with_last) begin
      repeat ($urandom_range(3)) @(negedge clk);
      list_publish = 1'b1;
      @(negedge clk);
    end
    list_publish = 1'b0;
    published = model;
    @(negedge clk);
    check_published(label);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (list_valid != 8'd0) begin
      $display("ERROR: list valid after reset");
      errors++;
    end

    // fewer values than entries, zeros included
    run_list(0, 10, 1'b0, "empty");
    run_list(3, 0, 1'b0, "three zeros");
    run_list(5, 3, 1'b1, "five small");

    // heavy ties and the full range
    run_list(512, 2, 1'b0, "ties of three values");
    run_list(512, 7, 1'b1, "ties of eight values");
    run_list(4096, 65535, 1'b0, "full range");
    run_list(8192, 255, 1'b1, "byte range");

    // a descending run fills the list in order, an ascending one replaces every entry
    @(negedge clk);
    list_clear = 1'b1;
    @(negedge clk);
    list_clear = 1'b0;
    model.delete();
    for (int n = 0; n < 20; n++) begin
      sort_valid = 1'b1;
      sort_value = 16'((n < 10) ? 1000 - n : 2000 + n);
      sort_hyp = 13'(n);
      model_insert(sort_value, sort_hyp);
      @(negedge clk);
    end
    sort_valid = 1'b0;
    list_publish = 1'b1;
    @(negedge clk);
    list_publish = 1'b0;
    published = model;
    @(negedge clk);
    check_published("runs");

    if (errors != 0) begin
      $fatal(1, "peak_sort_tb FAILED with %0d errors", errors);
    end
    $display("peak_sort_tb PASSED");
    $finish;
  end

endmodule
