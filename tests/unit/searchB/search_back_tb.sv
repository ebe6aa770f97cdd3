// Unit testbench of fft16, power_accum and peak_sort together over whole dwells.
`timescale 1ns / 1ps

module search_back_tb;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;

  always #4.3475 clk = ~clk;

  // JOB INTERFACE
  logic          job_start = 1'b0;
  logic          job_half = 1'b0;
  logic [5:0]    job_phases = 6'd0;
  logic          job_slice = 1'b0;
  logic [8:0]    job_base = 9'd0;
  logic          job_first = 1'b0;
  logic          job_last = 1'b0;
  logic [5:0]    cfg_power_shift = 6'd0;
  logic          job_busy;
  logic          job_done;
  logic          sat_event;
  logic          list_clear = 1'b0;
  logic          list_publish = 1'b0;

  logic          part_rd_en;
  logic          part_rd_half;
  logic [8:0]    part_rd_addr;
  logic [31:0]   part_rd_data;

  logic          bin_valid;
  logic [3:0]    bin_index;
  logic [5:0]    bin_phase;
  logic          bin_last;
  logic signed [20:0] bin_real;
  logic signed [20:0] bin_imag;

  logic [3:0]    acc_men;
  logic [3:0]    acc_wen;
  logic [3:0]    acc_ren;
  logic [35:0]   acc_addr_flat;
  logic [63:0]   acc_din;
  logic [255:0]  acc_dout_flat;
  logic          acc_rd_req = 1'b0;
  logic [11:0]   acc_rd_addr = 12'd0;
  logic          acc_rd_ack;
  logic [31:0]   acc_rd_data;

  logic          sort_valid;
  logic [15:0]   sort_value;
  logic [12:0]   sort_hyp;
  logic [7:0]    list_valid;
  logic [127:0]  list_value_flat;
  logic [103:0]  list_hyp_flat;

  fft16 u_fft16 (.*);
  power_accum u_power_accum (.*);
  peak_sort u_peak_sort (.*);

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // MEMORY MODELS, TWO-CYCLE READ
  logic [31:0] partials [2][512];
  logic [31:0] partial_stage;
  logic [63:0] memory [4][512];
  logic [63:0] read_stage [4];
  logic        read_pending [4];
  logic [63:0] dout [4];

  always @(posedge clk) begin
    if (part_rd_en) begin
      partial_stage <= partials[part_rd_half][part_rd_addr];
    end
    part_rd_data <= partial_stage;
  end

  for (genvar m = 0; m < 4; m++) begin : g_dout
    assign acc_dout_flat[64 * m +: 64] = dout[m];
  end

  always @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      read_pending[m] <= 1'b0;
      if (read_pending[m]) begin
        dout[m] <= read_stage[m];
      end
      if (acc_men[m] && acc_ren[m]) begin
        read_stage[m] <= memory[m][acc_addr_flat[9 * m +: 9]];
        read_pending[m] <= 1'b1;
      end
      if (acc_men[m] && acc_wen[m]) begin
        memory[m][acc_addr_flat[9 * m +: 9]] <= acc_din;
      end
    end
  end

  // REFERENCE
  `include "fft_reference.svh"

  logic [15:0] expected_acc [2][256][16];
  logic        expected_saturation;
  logic        seen_saturation;

  typedef struct {
    logic [15:0] value;
    logic [12:0] hyp;
  } entry_t;

  entry_t sorted [$];

  task automatic sort_insert(input logic [15:0] value, input logic [12:0] hyp);
    int place;
    entry_t entry;
    entry.value = value;
    entry.hyp = hyp;
    place = sorted.size();
    for (int e = 0; e < sorted.size(); e++) begin
      if (value > sorted[e].value) begin
        place = e;
        break;
      end
    end
    if (place < 8) begin
      sorted.insert(place, entry);
      if (sorted.size() > 8) begin
        void'(sorted.pop_back());
      end
    end
  endtask

  task automatic reference_job(input int half, input int slice, input int base, input int phases,
                               input int first, input int last, input int shift);
    logic [31:0] partial [16];
    longint      bin_re [16];
    longint      bin_im [16];
    logic        range_error;
    for (int k = 0; k < phases; k++) begin
      int hyp;
      hyp = base + k;
      for (int j = 0; j < 16; j++) begin
        partial[j] = partials[half][{j[3:0], k[4:0]}];
      end
      fft_reference(partial, bin_re, bin_im, range_error);
      if (hyp >= 256) begin
        continue;
      end
      for (int index = 0; index < 16; index++) begin
        longint value;
        longint total;
        value = (bin_re[index] * bin_re[index] + bin_im[index] * bin_im[index]) >>> shift;
        if (value > 65535) begin
          value = 65535;
          expected_saturation = 1'b1;
        end
        total = (first != 0) ? value : longint'(expected_acc[slice][hyp][index]) + value;
        if (total > 65535) begin
          total = 65535;
          expected_saturation = 1'b1;
        end
        expected_acc[slice][hyp][index] = 16'(total);
        if (last != 0) begin
          sort_insert(16'(total), {slice[0], 4'(index), 8'(hyp)});
        end
      end
    end
  endtask

  // PARTIALS OF ONE PASS
  // A few hypotheses carry a tone on a chosen bin, the rest is noise. Equal tones on two
  // hypotheses give ties in the list.
  task automatic fill_pass(input int half, input int slice, input int base, input int phases, input int dwell);
    for (int k = 0; k < 32; k++) begin
      int hyp;
      hyp = base + k;
      for (int j = 0; j < 16; j++) begin
        int re;
        int im;
        re = $urandom_range(400) - 200;
        im = $urandom_range(400) - 200;
        if (k < phases && (hyp == 37 || hyp == 38 || hyp == 201) && slice == 1) begin
          // same tone on bin 3 for both, so their values tie
          re = int'(6000.0 * $cos(2.0 * 3.14159265358979323846 * 3 * j / 16.0));
          im = int'(-6000.0 * $sin(2.0 * 3.14159265358979323846 * 3 * j / 16.0));
        end else if (k < phases && hyp == 120 && slice == 0) begin
          re = (j % 2 == 0) ? 10240 : -10240;
          im = 0;
        end
        partials[half][{4'(j), 5'(k)}] = {16'(re), 16'(im)};
      end
    end
  endtask

  // SEARCH OF SEVERAL DWELLS
  int job_cycles [$];

  task automatic run_search(input int phases, input int dwells, input int shift);
    int groups;
    int half;
    groups = (256 + phases - 1) / phases;
    half = 0;
    expected_saturation = 1'b0;
    seen_saturation = 1'b0;
    for (int dwell = 1; dwell <= dwells; dwell++) begin
      if (dwell == dwells) begin
        @(negedge clk);
        list_clear = 1'b1;
        sorted.delete();
        @(negedge clk);
        list_clear = 1'b0;
      end
      for (int pass = 0; pass < 2 * groups; pass++) begin
        int slice;
        int base;
        int start;
        slice = pass / groups;
        base = (pass % groups) * phases;
        fill_pass(half, slice, base, phases, dwell);
        reference_job(half, slice, base, phases, dwell == 1, dwell == dwells, shift);
        @(negedge clk iff !job_busy);
        job_start = 1'b1;
        job_half = half[0];
        job_phases = 6'(phases);
        job_slice = slice[0];
        job_base = 9'(base);
        job_first = dwell == 1;
        job_last = dwell == dwells;
        cfg_power_shift = 6'(shift);
        start = cycle;
        @(negedge clk);
        job_start = 1'b0;
        @(posedge clk iff job_done);
        #1;
        job_cycles.push_back(cycle - start);
        if (cycle - start != 16 * phases + 32) begin
          $display("ERROR: job of %0d phases done %0d cycles after job_start", phases, cycle - start);
          errors++;
        end
        half = 1 - half;
      end
    end
    @(negedge clk);
    list_publish = 1'b1;
    @(negedge clk);
    list_publish = 1'b0;
    @(negedge clk);

    // every accumulated word of the grid
    for (int slice = 0; slice < 2; slice++) begin
      for (int hyp = 0; hyp < 256; hyp++) begin
        for (int index = 0; index < 16; index++) begin
          logic [15:0] got;
          got = memory[index / 4][{slice[0], 8'(hyp)}][16 * (index % 4) +: 16];
          if (got != expected_acc[slice][hyp][index]) begin
            if (errors < 20) begin
              $display("ERROR: slice %0d hypothesis %0d bin %0d holds %0d, expected %0d", slice, hyp, index, got,
                       expected_acc[slice][hyp][index]);
            end
            errors++;
          end
        end
      end
    end

    // published list
    for (int e = 0; e < 8; e++) begin
      if (e >= sorted.size()) begin
        if (list_valid[e]) begin
          $display("ERROR: entry %0d valid, expected empty", e);
          errors++;
        end
      end else if (!list_valid[e] || list_value_flat[16 * e +: 16] != sorted[e].value
                   || list_hyp_flat[13 * e +: 13] != sorted[e].hyp) begin
        $display("ERROR: entry %0d: %0d %h, expected %0d %h", e, list_value_flat[16 * e +: 16],
                 list_hyp_flat[13 * e +: 13], sorted[e].value, sorted[e].hyp);
        errors++;
      end
    end
    if (seen_saturation != expected_saturation) begin
      $display("ERROR: saturation %0d, expected %0d", seen_saturation, expected_saturation);
      errors++;
    end
    $display("search N %0d D %0d shift %0d: list %0d/%h %0d/%h %0d/%h, saturation %0d", phases, dwells, shift,
             sorted[0].value, sorted[0].hyp, sorted[1].value, sorted[1].hyp, sorted[2].value, sorted[2].hyp,
             expected_saturation);
  endtask

  always @(posedge clk) begin
    if (sat_event) begin
      seen_saturation = 1'b1;
    end
  end

  initial begin
    for (int m = 0; m < 4; m++) begin
      for (int a = 0; a < 512; a++) begin
        memory[m][a] = {$urandom, $urandom};
      end
      dout[m] = '0;
      read_pending[m] = 1'b0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    run_search(32, 3, 19);
    run_search(29, 2, 18);
    run_search(24, 4, 4);

    if (errors != 0) begin
      $fatal(1, "search_back_tb FAILED with %0d errors", errors);
    end
    $display("search_back_tb PASSED, job of 32 phases takes %0d cycles from job_start to job_done", job_cycles[0]);
    $finish;
  end

endmodule
