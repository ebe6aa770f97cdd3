// Unit testbench of fft16 against a direct evaluation of the radix-4 by radix-4 FFT.
`timescale 1ns / 1ps

module fft16_tb;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               job_start = 1'b0;
  logic               job_half = 1'b0;
  logic [5:0]         job_phases = 6'd0;
  logic               part_rd_en;
  logic               part_rd_half;
  logic [8:0]         part_rd_addr;
  logic [31:0]        part_rd_data;
  logic               bin_valid;
  logic [3:0]         bin_index;
  logic [5:0]         bin_phase;
  logic               bin_last;
  logic signed [20:0] bin_real;
  logic signed [20:0] bin_imag;

  fft16 dut (.*);

  always #4.3475 clk = ~clk;

  // PARTIAL STORE MODEL
  logic [31:0] partials [2][512];
  logic [31:0] read_stage;

  always_ff @(posedge clk) begin
    if (part_rd_en) begin
      read_stage <= partials[part_rd_half][part_rd_addr];
    end
    part_rd_data <= read_stage;
  end

  // REFERENCE
  int  errors = 0;
  int  twiddle_real [16];
  int  twiddle_imag [16];
  longint expected_real [2][32][16];
  longint expected_imag [2][32][16];

  `include "fft_reference.svh"

  task automatic reference(input int half, input int phases);
    logic [31:0] partial [16];
    longint      bin_re [16];
    longint      bin_im [16];
    logic        range_error;
    for (int k = 0; k < phases; k++) begin
      for (int j = 0; j < 16; j++) begin
        partial[j] = partials[half][{j[3:0], k[4:0]}];
      end
      fft_reference(partial, bin_re, bin_im, range_error);
      if (range_error) begin
        $display("REFERENCE: Y or Z outside its stated width");
        errors++;
      end
      for (int index = 0; index < 16; index++) begin
        expected_real[half][k][index] = bin_re[index];
        expected_imag[half][k][index] = bin_im[index];
      end
    end
  endtask

  // STIMULUS PATTERNS
  task automatic fill(input int half, input int pattern);
    for (int address = 0; address < 512; address++) begin
      logic [15:0] re;
      logic [15:0] im;
      case (pattern)
        0: begin re = 16'h8000; im = 16'h8000; end
        1: begin re = 16'h7FFF; im = 16'h8000; end
        2: begin
          re = $urandom;
          im = $urandom;
        end
        3: begin
          re = 16'($signed($urandom_range(20480)) - 10240);
          im = 16'($signed($urandom_range(20480)) - 10240);
        end
        4: begin
          // alternate extremes so that the twiddle inputs reach their limits
          re = ($urandom_range(1) != 0) ? 16'h7FFF : 16'h8000;
          im = ($urandom_range(1) != 0) ? 16'h7FFF : 16'h8000;
        end
        5: begin
          // multiples of 4096 put many twiddle sums exactly on a rounding boundary
          re = 16'(4096 * ($signed($urandom_range(15)) - 8));
          im = 16'(4096 * ($signed($urandom_range(15)) - 8));
        end
        6: begin
          // one cycle either side of those boundaries
          re = 16'(2048 * ($signed($urandom_range(31)) - 16) + $signed($urandom_range(2)) - 1);
          im = 16'(2048 * ($signed($urandom_range(31)) - 16) + $signed($urandom_range(2)) - 1);
        end
        default: begin
          re = (address[8:5] == 4'd0) ? 16'd1000 : 16'd0;
          im = 16'd0;
        end
      endcase
      partials[half][address] = {re, im};
    end
  endtask

  // MODEL VECTORS
  string       vector_folder;
  logic [31:0] model_partials [512];
  logic [63:0] model_bins [512];
  int          model_jobs = 0;

  // CHECKER
  int  job_count = 0;
  int  checked_half [$];
  int  checked_phases [$];
  int  start_cycle [$];
  int  cycle = 0;
  int  bin_counter = 0;
  int  current_half;
  int  current_phases;
  int  current_start;
  logic checker_active = 1'b0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (bin_valid) begin
      int phase;
      int index;
      if (!checker_active) begin
        if (checked_half.size() == 0) begin
          $display("ERROR: bin without a job at cycle %0d", cycle);
          errors++;
        end else begin
          current_half = checked_half.pop_front();
          current_phases = checked_phases.pop_front();
          current_start = start_cycle.pop_front();
          checker_active = 1'b1;
          bin_counter = 0;
          if (cycle - current_start != 25) begin
            $display("ERROR: first bin %0d cycles after job_start, expected 25", cycle - current_start);
            errors++;
          end
        end
      end
      phase = bin_counter / 16;
      index = bin_counter % 16;
      if (bin_index != index || bin_phase != phase) begin
        $display("ERROR: bin tag %0d/%0d, expected %0d/%0d", bin_phase, bin_index, phase, index);
        errors++;
      end
      if (bin_real != expected_real[current_half][phase][index] || bin_imag != expected_imag[current_half][phase][index]) begin
        if (errors < 20) begin
          $display("ERROR: half %0d phase %0d bin %0d: got %0d %0d, expected %0d %0d", current_half, phase, index,
                   bin_real, bin_imag, expected_real[current_half][phase][index], expected_imag[current_half][phase][index]);
        end
        errors++;
      end
      if (bin_last != (bin_counter == 16 * current_phases - 1)) begin
        $display("ERROR: bin_last %0d at bin %0d of %0d", bin_last, bin_counter, 16 * current_phases);
        errors++;
      end
      bin_counter++;
      if (bin_counter == 16 * current_phases) begin
        checker_active = 1'b0;
        job_count++;
      end
    end else if (checker_active) begin
      $display("ERROR: gap in the bin stream at bin %0d", bin_counter);
      errors++;
    end
  end

  // read sequence check
  function automatic int bit_reverse(input int slot);
    return 2 * (slot % 2) + slot / 2;
  endfunction

  int read_counter = 0;
  int read_half;

  always @(posedge clk) begin
    if (job_start) begin
      read_counter = 0;
      read_half = job_half;
    end else if (part_rd_en) begin
      int k;
      int b;
      int a;
      // slots of b, then a, each in the order 0, 2, 1, 3
      k = read_counter / 16;
      b = bit_reverse((read_counter % 16) / 4);
      a = bit_reverse(read_counter % 4);
      if (part_rd_addr != {4'(4 * a + b), 5'(k)} || part_rd_half != read_half) begin
        $display("ERROR: read %0d at address %h half %0d", read_counter, part_rd_addr, part_rd_half);
        errors++;
      end
      read_counter++;
    end
  end

  task automatic run_job(input int half, input int phases, input int gap, input logic own_reference = 1'b1);
    if (own_reference) begin
      reference(half, phases);
    end
    @(negedge clk);
    job_start = 1'b1;
    job_half = half[0];
    job_phases = 6'(phases);
    checked_half.push_back(half);
    checked_phases.push_back(phases);
    start_cycle.push_back(cycle);
    @(negedge clk);
    job_start = 1'b0;
    job_half = 1'b0;
    job_phases = 6'd0;
    // wait for the last bin, then the gap
    @(posedge clk iff bin_last);
    @(negedge clk);
    repeat (gap) @(negedge clk);
  endtask

  initial begin
    for (int e = 0; e < 16; e++) begin
      twiddle_real[e] = int'(16384.0 * $cos(2.0 * 3.14159265358979323846 * e / 16.0));
      twiddle_imag[e] = int'(-16384.0 * $sin(2.0 * 3.14159265358979323846 * e / 16.0));
    end
    if (twiddle_real[1] != 15137 || twiddle_imag[1] != -6270 || twiddle_real[2] != 11585) begin
      $display("ERROR: twiddle table %0d %0d %0d", twiddle_real[1], twiddle_imag[1], twiddle_real[2]);
      errors++;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    fill(0, 0);
    fill(1, 1);
    run_job(0, 32, 0);
    run_job(1, 24, 3);
    for (int pattern = 2; pattern < 8; pattern++) begin
      fill(0, pattern);
      fill(1, pattern == 7 ? 2 : pattern);
      run_job(0, 32, 0);
      run_job(1, 29, 1);
      run_job(0, 26, 0);
    end
    for (int trial = 0; trial < 20; trial++) begin
      fill(trial % 2, (trial % 3 == 0) ? 4 : 2 + 3 * (trial % 2));
      run_job(trial % 2, 1 + $urandom_range(31), $urandom_range(2));
    end
    // one pass against the bins of the reference model, where run.sh wrote them
    if ($value$plusargs("vectors=%s", vector_folder)) begin
      $readmemh({vector_folder, "/partials.hex"}, model_partials);
      for (int address = 0; address < 512; address++) begin
        partials[0][address] = model_partials[address];
      end
      $readmemh({vector_folder, "/bins.hex"}, model_bins);
      for (int k = 0; k < 32; k++) begin
        for (int index = 0; index < 16; index++) begin
          if ($isunknown(model_bins[16 * k + index])) begin
            $display("ERROR: model bin %0d of phase %0d missing", index, k);
            errors++;
          end
          expected_real[0][k][index] = longint'($signed(model_bins[16 * k + index][63:32]));
          expected_imag[0][k][index] = longint'($signed(model_bins[16 * k + index][31:0]));
        end
      end
      model_jobs = job_count;
      run_job(0, 32, 0, 1'b0);
      model_jobs = job_count - model_jobs;
      $display("model vectors from %s: %0d job checked", vector_folder, model_jobs);
    end
    repeat (40) @(negedge clk);

    if (job_count != 40 + model_jobs) begin
      $display("ERROR: %0d jobs checked, expected %0d", job_count, 40 + model_jobs);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "fft16_tb FAILED with %0d errors", errors);
    end
    $display("fft16_tb PASSED, %0d jobs", job_count);
    $finish;
  end

endmodule
