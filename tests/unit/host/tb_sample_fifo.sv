// Unit bench of the sample FIFO between two asynchronous clocks.
`timescale 1ns/1ps
module tb_sample_fifo;

  realtime write_half = 19.2305ns;
  realtime read_half = 4.3475ns;
  logic write_clk = 1'b0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int errors = 0;

  always #(write_half) write_clk = ~write_clk;
  always #(read_half) clk = ~clk;

  // DUT
  // The read side runs from a gated clock that opens on read_pending or the clear, as in
  // the core; read_stop holds it closed for the full-FIFO case.
  logic read_clk;
  logic read_stop = 1'b0;
  logic write_clear = 1'b0;
  logic read_clear = 1'b0;
  logic push = 1'b0;
  logic [31:0] push_count = 32'd0;
  logic [3:0] push_i = 4'd0;
  logic [3:0] push_q = 4'd0;
  logic smp_valid;
  logic [31:0] smp_count;
  logic [3:0] smp_i;
  logic [3:0] smp_q;
  logic read_pending;

  clock_gate u_gate (
    .clk(clk), .enable((read_pending | read_clear) & ~read_stop), .test_enable(1'b0),
    .gated_clk(read_clk)
  );

  sample_fifo u_fifo (
    .write_clk, .write_rst_n(rst_n), .write_clear, .push, .push_count, .push_i, .push_q,
    .read_clk, .monitor_clk(clk), .read_rst_n(rst_n), .read_clear,
    .smp_valid, .smp_count, .smp_i, .smp_q, .read_pending
  );

  function automatic logic [7:0] sample_of(input logic [31:0] count);
    return count[7:0] ^ count[15:8] ^ 8'h5A;
  endfunction

  // WRITER
  // push_every sets the write rate in write_clk cycles.
  int push_every = 16;
  bit writing = 1'b0;
  int write_phase = 0;
  logic [31:0] next_count = 32'd1000;

  always @(posedge write_clk) begin
    push <= 1'b0;
    if (writing && !write_clear) begin
      write_phase <= (write_phase + 1) % push_every;
      if (write_phase == 0) begin
        push <= 1'b1;
        push_count <= next_count;
        {push_i, push_q} <= sample_of(next_count);
        next_count <= next_count + 32'd1;
      end
    end
  end

  // REFERENCE QUEUE
  // An entry is expected when the DUT took it. A drop is allowed only when the FIFO is
  // full as the write side can know it: its copy of the read pointer lags by up to three
  // write_clk cycles, so pops within that time still count as held. An entry popped by
  // the DUT leaves the queue one cycle later, when smp_valid is seen, and counts as such a
  // pop until then.
  logic [31:0] expected [$];
  realtime pop_times [$];
  int pushed = 0;
  int dropped = 0;
  int popped = 0;
  int bad_drops = 0;

  function automatic int recent_pops();
    int count = 0;
    foreach (pop_times[k]) begin
      if ($realtime - pop_times[k] <= 6 * write_half + 2 * read_half) count++;
    end
    return count;
  endfunction

  always @(posedge write_clk) begin
    int held;
    held = expected.size() - int'(smp_valid);
    if (write_clear) begin
      expected.delete();
    end else if (push) begin
      if (u_fifo.full) begin
        dropped++;
        if (expected.size() + recent_pops() < 8 && !read_clear) begin
          if (bad_drops < 5) $display("FAIL drop with %0d entries at %t", held, $time);
          bad_drops++;
        end
      end else begin
        if (held >= 8) begin
          $display("FAIL push into %0d entries at %t", held, $time);
          errors++;
        end
        expected.push_back(push_count);
        pushed++;
      end
    end
  end

  logic read_clear_previous = 1'b0;

  always @(posedge clk) begin
    read_clear_previous <= read_clear;
    if (read_clear && !read_clear_previous) begin
      expected.delete();
    end
    if (smp_valid) begin
      pop_times.push_back($realtime - 2 * read_half);
      if (pop_times.size() > 8) void'(pop_times.pop_front());
    end
  end

  // READER CHECKS
  int last_pop = -100;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (smp_valid) begin
      popped++;
      if (read_clear) begin
        $display("FAIL sample delivered during the read clear at %t", $time);
        errors++;
      end
      if (cycle - last_pop < 40) begin
        $display("FAIL samples %0d cycles apart at %t", cycle - last_pop, $time);
        errors++;
      end
      last_pop <= cycle;
      if (expected.size() == 0) begin
        $display("FAIL sample %0d from an empty FIFO at %t", smp_count, $time);
        errors++;
      end else begin
        if (smp_count !== expected[0] || {smp_i, smp_q} !== sample_of(expected[0])) begin
          $display("FAIL sample %0d (%h), expected %0d at %t", smp_count, {smp_i, smp_q}, expected[0], $time);
          errors++;
        end
        void'(expected.pop_front());
      end
    end
  end

  // FRONT-END RESET
  // The read side clears first and stays cleared until the write side has cleared for four
  // write_clk cycles and the acknowledge has come back, as in the handshake.
  task automatic front_end_reset();
    @(posedge clk) read_clear <= 1'b1;
    repeat (3) @(posedge write_clk);
    write_clear <= 1'b1;
    repeat (4) @(posedge write_clk);
    write_clear <= 1'b0;
    repeat (4) @(posedge clk);
    repeat (2) @(posedge write_clk);
    repeat (3) @(posedge clk);
    read_clear <= 1'b0;
  endtask

  task automatic drain();
    writing = 1'b0;
    repeat (40 * 12) @(posedge clk);
    repeat (8) @(posedge write_clk);
    if (expected.size() != 0 || read_pending) begin
      $display("FAIL %0d entries left after the drain (pending %b)", expected.size(), read_pending);
      errors++;
    end
  endtask

  task automatic run_case(input string name, input realtime write_period, input realtime read_period,
                          input int every, input int samples, input bit with_reset);
    int start_popped;
    int start_dropped;
    start_popped = popped;
    start_dropped = dropped;
    write_half = write_period / 2;
    read_half = read_period / 2;
    push_every = every;
    writing = 1'b1;
    repeat (samples / 2) @(posedge smp_valid);
    if (with_reset) begin
      front_end_reset();
    end
    repeat (samples / 2) @(posedge smp_valid);
    drain();
    $display("%s: %0d delivered, %0d dropped", name, popped - start_popped, dropped - start_dropped);
  endtask

  initial begin
    #100ns;
    rst_n = 1'b1;
    #200ns;

    // nominal rate, both clocks as on the chip: nothing may be dropped
    run_case("26 MHz / 115 MHz nominal", 38.461ns, 8.695ns, 16, 200, 1'b0);
    if (dropped != 0) begin
      $display("FAIL %0d drops at the nominal rate", dropped);
      errors++;
    end

    // write faster than the read spacing allows, several ratios, reset during traffic
    run_case("26 MHz / 115 MHz burst", 38.461ns, 8.695ns, 1, 200, 1'b1);
    run_case("close clocks", 9.1ns, 8.695ns, 2, 200, 1'b1);
    run_case("fast write", 5.0ns, 20.0ns, 1, 120, 1'b1);
    run_case("slow write", 97.3ns, 3.1ns, 1, 200, 1'b1);
    run_case("26 MHz / 60 MHz", 38.461ns, 16.667ns, 10, 200, 1'b1);

    // a stopped read side: exactly eight entries are kept and the rest dropped
    write_half = 19.2305ns;
    read_half = 4.3475ns;
    read_stop = 1'b1;
    push_every = 16;
    @(negedge write_clk);
    write_phase = 0;
    writing = 1'b1;
    begin
      int start_dropped;
      logic [31:0] first;
      start_dropped = dropped;
      first = next_count;
      repeat (12 * 16 - 8) @(posedge write_clk);
      writing = 1'b0;
      if (dropped - start_dropped != 4 || expected.size() != 8 || expected[0] !== first) begin
        $display("FAIL full FIFO: %0d dropped, %0d held", dropped - start_dropped, expected.size());
        errors++;
      end
      read_stop = 1'b0;
      drain();
      $display("stopped read side: %0d dropped, first kept %0d", dropped - start_dropped, first);
    end

    $display("%0d pushed, %0d delivered, %0d dropped", pushed, popped, dropped);
    errors += bad_drops;
    if (popped < 1000 || dropped < 100) begin
      $display("FAIL too little traffic");
      errors++;
    end
    if (errors == 0) begin
      $display("1 passed, 0 failed: tb_sample_fifo");
    end else begin
      $display("0 passed, 1 failed: tb_sample_fifo (%0d errors)", errors);
      $error("tb_sample_fifo failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $error("tb_sample_fifo watchdog");
    $finish;
  end

endmodule
