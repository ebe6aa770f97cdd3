// Shared tracking loop serving the four channels in turn, with seeding and the dump registers.
module track_loop (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_active,
  input  logic         fe_reset_active,

  input  logic         smp_valid,
  input  logic [3:0]   smp_i,
  input  logic [3:0]   smp_q,
  input  logic [31:0]  smp_count,
  output logic         sample_valid,
  output logic [3:0]   sample_i,
  output logic [3:0]   sample_q,
  output logic [31:0]  sample_count,

  input  logic         list_ok,
  input  logic [7:0]   list_valid,
  input  logic [103:0] list_hyp_flat,
  input  logic [31:0]  list_c1,
  input  logic [13:0]  list_p,
  input  logic [12:0]  list_offset,
  input  logic [31:0]  list_f0,
  input  logic [31:0]  list_f1,
  input  logic [31:0]  list_bin_step,

  input  logic [10:0]  cfg_track_l,
  input  logic [4:0]   cfg_fll_shift,
  input  logic [4:0]   cfg_dll_shift,
  input  logic [31:0]  cfg_lock_thresh,
  input  logic [15:0]  cfg_code_aid,

  input  logic [3:0]   ch_seed,
  input  logic [3:0]   ch_stop,
  input  logic [11:0]  ch_entry_flat,
  input  logic [127:0] ch_start_flat,

  input  logic [3:0]   ch_running,
  input  logic [3:0]   ch_armed,
  input  logic [3:0]   ch_active,
  input  logic [3:0]   ch_dump_valid,
  input  logic [383:0] ch_dump_flat,
  input  logic [51:0]  ch_dump_code_flat,
  output logic [3:0]   ch_dump_ack,
  output logic [3:0]   ch_arm,
  output logic [3:0]   ch_halt,
  output logic [3:0]   ch_update,

  output logic [3:0]   seed_load,
  output logic [12:0]  seed_index,
  output logic [8:0]   seed_words,
  output logic [10:0]  seed_length,
  output logic [31:0]  seed_start,

  output logic [3:0]   in_lock,
  output logic [11:0]  miss_count_flat,
  output logic [11:0]  entry_flat,
  output logic [127:0] dumps_flat,
  output logic [127:0] freq_flat,
  output logic [127:0] rate_flat,
  output logic [51:0]  code_flat,
  output logic [127:0] prompt_flat,
  output logic [127:0] ppow_flat,
  output logic [127:0] epow_flat,
  output logic [127:0] lpow_flat,
  output logic [3:0]   ev_lost_lock,
  output logic [3:0]   ev_seed_rejected,
  output logic         loop_busy,
  output logic         track_active
);

  // SAMPLE REGISTER
  // One register stage for all four channels, so that the FIFO read path ends here.
  // sample_valid can hold a stale 1 while the gate is closed. It reaches only channels
  // that have just been seeded, which ignore samples until their fetches are done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_i <= 4'd0;
      sample_q <= 4'd0;
      sample_count <= 32'd0;
    end else begin
      sample_valid <= smp_valid;
      if (smp_valid) begin
        sample_i <= smp_i;
        sample_q <= smp_q;
        sample_count <= smp_count;
      end
    end
  end

  // CHANNEL STATE
  logic [2:0]  miss [4];
  logic [2:0]  entry [4];
  logic        have_prev [4];
  logic [15:0] code_aid [4];
  logic [4:0]  fll_shift [4];
  logic [4:0]  dll_shift [4];
  logic [31:0] lock_thresh [4];
  logic [31:0] dumps [4];
  logic [31:0] freq [4];
  logic [31:0] rate [4];
  logic [12:0] code [4];
  logic [31:0] prompt [4];
  logic [31:0] ppow [4];
  logic [31:0] epow [4];
  logic [31:0] lpow [4];

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : gen_flat
      assign miss_count_flat[3*g +: 3] = miss[g];
      assign entry_flat[3*g +: 3] = entry[g];
      assign dumps_flat[32*g +: 32] = dumps[g];
      assign freq_flat[32*g +: 32] = freq[g];
      assign rate_flat[32*g +: 32] = rate[g];
      assign code_flat[13*g +: 13] = code[g];
      assign prompt_flat[32*g +: 32] = prompt[g];
      assign ppow_flat[32*g +: 32] = ppow[g];
      assign epow_flat[32*g +: 32] = epow[g];
      assign lpow_flat[32*g +: 32] = lpow[g];
      assign in_lock[g] = (ch_armed[g] | ch_running[g]) & ~miss[g][2];
    end
  endgenerate

  assign track_active = |ch_active;

  // SEED REQUESTS
  logic [3:0] seed_ok;
  logic [3:0] cancel;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      seed_ok[c] = ch_seed[c] & list_ok & list_valid[ch_entry_flat[3*c +: 3]] & ~bist_active;
    end
  end

  assign ch_arm = seed_ok;
  assign ch_halt = ch_stop & ~seed_ok;
  assign ev_seed_rejected = ch_seed & ~seed_ok;
  assign cancel = ch_arm | ch_halt | {4{bist_active}};

  // SEED SCHEDULING
  logic [3:0]  seed_pending;
  logic [1:0]  seed_channel;
  logic [1:0]  seed_pick;
  logic        seed_begin;
  logic        seed_busy;
  logic        seed_done;
  logic        seed_abort;
  logic [12:0] pick_hyp;
  logic [31:0] seed_freq;
  logic [31:0] seed_rate;
  logic [31:0] pick_start;

  // The unit starts a cycle after the seed, from the entry latched with it, so that no
  // path runs from the seed pulse through the list into the arithmetic.
  always_comb begin
    seed_pick = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (seed_pending[c]) begin
        seed_pick = 2'(c);
      end
    end
  end

  assign seed_begin = ~seed_busy & ~seed_done & ~bist_active & (|seed_pending);
  assign seed_abort = seed_busy & cancel[seed_channel];
  assign pick_hyp = list_hyp_flat[13*entry[seed_pick] +: 13];
  assign pick_start = ch_start_flat[32*seed_pick +: 32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_pending <= 4'd0;
      seed_channel <= 2'd0;
      seed_length <= 11'd0;
      seed_start <= 32'd0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (seed_ok[c]) begin
          seed_pending[c] <= 1'b1;
        end else if (cancel[c] || (seed_begin && seed_pick == 2'(c))) begin
          seed_pending[c] <= 1'b0;
        end
      end
      if (seed_begin) begin
        seed_channel <= seed_pick;
        seed_length <= cfg_track_l;
        seed_start <= pick_start;
      end
    end
  end

  track_seed u_track_seed (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (seed_begin),
    .stop            (seed_abort),
    .slice_freq      (pick_hyp[12] ? list_f1 : list_f0),
    .bin_step        (list_bin_step),
    .bin             (pick_hyp[11:8]),
    .hypothesis      (pick_hyp[7:0]),
    .offset          (list_offset),
    .period          (list_p),
    .reference_count (list_c1),
    .start_count     (pick_start),
    .code_aid        (cfg_code_aid),
    .busy            (seed_busy),
    .done            (seed_done),
    .freq            (seed_freq),
    .rate            (seed_rate),
    .index           (seed_index),
    .words           (seed_words)
  );

  logic [3:0] seed_publish;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      seed_publish[c] = seed_done & (seed_channel == 2'(c)) & ~cancel[c];
    end
  end

  // the channel takes F and a from its published registers, so it loads a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_load <= 4'd0;
    end else begin
      seed_load <= seed_publish;
    end
  end

  // JOB SCHEDULING
  logic        job_active;
  logic [1:0]  job_channel;
  logic [4:0]  job_step;
  logic        job_cancel;
  logic [1:0]  last_served;
  logic        job_begin;
  logic [1:0]  job_pick;
  logic        job_finish;
  logic        job_publish;

  always_comb begin
    job_pick = last_served;
    for (int k = 4; k >= 1; k--) begin
      if (ch_dump_valid[2'(last_served + 2'(k))]) begin
        job_pick = 2'(last_served + 2'(k));
      end
    end
  end

  assign job_begin = ~job_active & (|ch_dump_valid);
  // a job waits at its last step while a seed publishes
  assign job_finish = job_active & (job_step == 5'd22) & ~seed_done;
  assign job_publish = job_finish & ~job_cancel & ~cancel[job_channel];

  always_comb begin
    ch_dump_ack = 4'd0;
    if (job_finish) begin
      ch_dump_ack[job_channel] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_channel <= 2'd0;
      job_step <= 5'd0;
      job_cancel <= 1'b0;
      last_served <= 2'd3;
    end else begin
      if (job_begin) begin
        job_active <= 1'b1;
        job_channel <= job_pick;
        job_step <= 5'd0;
        job_cancel <= cancel[job_pick];
        last_served <= job_pick;
      end else if (job_active) begin
        if (job_step != 5'd22) begin
          job_step <= job_step + 5'd1;
        end
        job_cancel <= job_cancel | cancel[job_channel];
        if (job_finish) begin
          job_active <= 1'b0;
        end
      end
    end
  end

  // OPERANDS
  logic [95:0] job_dump;
  logic [15:0] early_i;
  logic [15:0] early_q;
  logic [15:0] prompt_i;
  logic [15:0] prompt_q;
  logic [15:0] late_i;
  logic [15:0] late_q;
  logic [15:0] previous_i;
  logic [15:0] previous_q;
  logic [15:0] job_aid;
  logic [31:0] freq_new;

  assign job_dump = ch_dump_flat[96*job_channel +: 96];
  assign early_i = job_dump[95:80];
  assign early_q = job_dump[79:64];
  assign prompt_i = job_dump[63:48];
  assign prompt_q = job_dump[47:32];
  assign late_i = job_dump[31:16];
  assign late_q = job_dump[15:0];
  assign previous_i = prompt[job_channel][31:16];
  assign previous_q = prompt[job_channel][15:0];
  assign job_aid = code_aid[job_channel];

  logic [16:0] operand_a;
  logic [16:0] operand_b;

  always_comb begin
    operand_a = 17'd0;
    operand_b = 17'd0;
    case (job_step)
      5'd0: begin
        operand_a = {prompt_i[15], prompt_i};
        operand_b = {prompt_i[15], prompt_i};
      end
      5'd1: begin
        operand_a = {prompt_q[15], prompt_q};
        operand_b = {prompt_q[15], prompt_q};
      end
      5'd2: begin
        operand_a = {early_i[15], early_i};
        operand_b = {early_i[15], early_i};
      end
      5'd3: begin
        operand_a = {early_q[15], early_q};
        operand_b = {early_q[15], early_q};
      end
      5'd4: begin
        operand_a = {late_i[15], late_i};
        operand_b = {late_i[15], late_i};
      end
      5'd5: begin
        operand_a = {late_q[15], late_q};
        operand_b = {late_q[15], late_q};
      end
      5'd6: begin
        operand_a = {previous_i[15], previous_i};
        operand_b = {prompt_q[15], prompt_q};
      end
      5'd7: begin
        operand_a = {previous_q[15], previous_q};
        operand_b = {prompt_i[15], prompt_i};
      end
      5'd8: begin
        operand_a = {previous_i[15], previous_i};
        operand_b = {prompt_i[15], prompt_i};
      end
      5'd9: begin
        operand_a = {previous_q[15], previous_q};
        operand_b = {prompt_q[15], prompt_q};
      end
      5'd16: begin
        operand_a = {freq_new[31], freq_new[31:16]};
        operand_b = {1'b0, job_aid};
      end
      5'd17: begin
        operand_a = {1'b0, freq_new[15:0]};
        operand_b = {1'b0, job_aid};
      end
      default: ;
    endcase
  end

  // MULTIPLIER, TWO STAGES
  logic signed [16:0] multiplier_a;
  logic signed [16:0] multiplier_b;
  logic signed [26:0] partial_low;
  logic signed [24:0] partial_high;
  logic signed [33:0] product;

  always_ff @(posedge clk) begin
    multiplier_a <= operand_a;
    multiplier_b <= operand_b;
    partial_low <= multiplier_a * $signed({1'b0, multiplier_b[8:0]});
    partial_high <= multiplier_a * $signed(multiplier_b[16:9]);
    product <= (34'(partial_high) <<< 9) + 34'(partial_low);
  end

  // DISCRIMINATORS AND FILTERS
  // One adder and one shifter serve every step of the job.
  logic signed [33:0] accumulator;
  logic signed [33:0] fll_value;     // cross, then the signed and shifted FLL term
  logic signed [33:0] dll_value;     // Pe - Pl, then the shifted DLL term
  logic [31:0] ppow_new;
  logic [31:0] epow_new;
  logic [31:0] lpow_new;
  logic [31:0] rate_new;
  logic        dot_negative;
  logic        lock_ok;

  logic signed [33:0] adder_x;
  logic signed [33:0] adder_y;
  logic        adder_carry;
  logic signed [33:0] adder_sum;

  always_comb begin
    adder_x = 34'sd0;
    adder_y = 34'sd0;
    adder_carry = 1'b0;
    case (job_step)
      5'd4, 5'd6, 5'd8, 5'd12: begin
        adder_x = accumulator;
        adder_y = product;
      end
      5'd9: begin
        adder_x = {2'b00, epow_new};
        adder_y = ~{2'b00, lpow_new};
        adder_carry = 1'b1;
      end
      5'd10: begin
        adder_x = accumulator;
        adder_y = ~product;
        adder_carry = 1'b1;
      end
      5'd11: begin
        adder_x = {2'b00, ppow_new};
        adder_y = ~{2'b00, lock_thresh[job_channel]};
        adder_carry = 1'b1;
      end
      5'd13: begin
        adder_x = fll_value ^ {34{dot_negative}};
        adder_carry = dot_negative;
      end
      5'd15: begin
        adder_x = {{2{freq[job_channel][31]}}, freq[job_channel]};
        adder_y = have_prev[job_channel] ? fll_value : 34'sd0;
      end
      // (F_hi aid 2^16 + product) >>> 24 equals (F_hi aid + product >>> 16) >>> 8
      5'd20: begin
        adder_x = accumulator;
        adder_y = {{16{product[33]}}, product[33:16]};
      end
      5'd21: begin
        adder_x = {{2{rate_new[31]}}, rate_new};
        adder_y = {{2{dll_value[31]}}, dll_value[31:0]};
      end
      default: begin
        adder_x = {2'b00, dumps[job_channel]};
        adder_carry = 1'b1;
      end
    endcase
  end

  assign adder_sum = adder_x + adder_y + {33'd0, adder_carry};

  logic signed [33:0] shift_in;
  logic [4:0]  shift_amount;
  logic signed [33:0] shift_out;

  assign shift_in = (job_step == 5'd10) ? dll_value : fll_value;
  assign shift_amount = (job_step == 5'd10) ? dll_shift[job_channel] : fll_shift[job_channel];
  assign shift_out = shift_in >>> shift_amount;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= 34'sd0;
      fll_value <= 34'sd0;
      dll_value <= 34'sd0;
      ppow_new <= 32'd0;
      epow_new <= 32'd0;
      lpow_new <= 32'd0;
      rate_new <= 32'd0;
      freq_new <= 32'd0;
      dot_negative <= 1'b0;
      lock_ok <= 1'b0;
    end else if (job_active) begin
      case (job_step)
        5'd3, 5'd5, 5'd7, 5'd9, 5'd11, 5'd19: accumulator <= product;
        default: ;
      endcase
      case (job_step)
        5'd4: ppow_new <= adder_sum[31:0];
        5'd6: epow_new <= adder_sum[31:0];
        5'd8: lpow_new <= adder_sum[31:0];
        5'd9: dll_value <= adder_sum;
        5'd10: begin
          fll_value <= adder_sum;
          dll_value <= shift_out;
        end
        5'd11: lock_ok <= ~adder_sum[33];
        5'd12: dot_negative <= adder_sum[33];
        5'd13: fll_value <= adder_sum;
        5'd14: fll_value <= shift_out;
        5'd15: freq_new <= adder_sum[31:0];
        5'd20: rate_new <= {{6{adder_sum[33]}}, adder_sum[33:8]};
        5'd21: rate_new <= adder_sum[31:0];
        default: ;
      endcase
    end
  end

  // PUBLISHED REGISTERS
  logic [3:0]  publish;
  logic [31:0] publish_dumps;
  logic [31:0] publish_freq;
  logic [31:0] publish_rate;
  logic [12:0] publish_code;
  logic [31:0] publish_prompt;
  logic [31:0] publish_ppow;
  logic [31:0] publish_epow;
  logic [31:0] publish_lpow;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      publish[c] = seed_publish[c] | (job_publish & (job_channel == 2'(c)));
    end
  end

  assign publish_dumps = seed_done ? 32'd0 : adder_sum[31:0];
  assign publish_freq = seed_done ? seed_freq : freq_new;
  assign publish_rate = seed_done ? seed_rate : rate_new;
  assign publish_code = seed_done ? seed_index : ch_dump_code_flat[13*job_channel +: 13];
  assign publish_prompt = seed_done ? 32'd0 : {prompt_i, prompt_q};
  assign publish_ppow = seed_done ? 32'd0 : ppow_new;
  assign publish_epow = seed_done ? 32'd0 : epow_new;
  assign publish_lpow = seed_done ? 32'd0 : lpow_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        have_prev[c] <= 1'b0;
        dumps[c] <= 32'd0;
        freq[c] <= 32'd0;
        rate[c] <= 32'd0;
        code[c] <= 13'd0;
        prompt[c] <= 32'd0;
        ppow[c] <= 32'd0;
        epow[c] <= 32'd0;
        lpow[c] <= 32'd0;
      end
      ch_update <= 4'd0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (publish[c]) begin
          have_prev[c] <= ~seed_done;
          dumps[c] <= publish_dumps;
          freq[c] <= publish_freq;
          rate[c] <= publish_rate;
          code[c] <= publish_code;
          prompt[c] <= publish_prompt;
          ppow[c] <= publish_ppow;
          epow[c] <= publish_epow;
          lpow[c] <= publish_lpow;
        end
      end
      ch_update <= publish & ~seed_publish;
    end
  end

  // SEED SETTINGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        entry[c] <= 3'd0;
        code_aid[c] <= 16'd0;
        fll_shift[c] <= 5'd0;
        dll_shift[c] <= 5'd0;
        lock_thresh[c] <= 32'd0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (seed_ok[c]) begin
          entry[c] <= ch_entry_flat[3*c +: 3];
        end
        if (seed_begin && seed_pick == 2'(c)) begin
          code_aid[c] <= cfg_code_aid;
          fll_shift[c] <= cfg_fll_shift;
          dll_shift[c] <= cfg_dll_shift;
          lock_thresh[c] <= cfg_lock_thresh;
        end
      end
    end
  end

  // LOCK
  // fe_seen is stale while the gate is closed, so a rise can be seen when it opens. No
  // channel is armed or running then, so the false rise marks nothing.
  logic fe_seen;
  logic fe_rise;

  assign fe_rise = fe_reset_active & ~fe_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_seen <= 1'b0;
      ev_lost_lock <= 4'd0;
      for (int c = 0; c < 4; c++) begin
        miss[c] <= 3'd0;
      end
    end else begin
      fe_seen <= fe_reset_active;
      for (int c = 0; c < 4; c++) begin
        ev_lost_lock[c] <= 1'b0;
        if (seed_ok[c]) begin
          miss[c] <= 3'd0;
        end else if ((fe_rise | bist_active) & in_lock[c]) begin
          miss[c] <= 3'd4;
          ev_lost_lock[c] <= 1'b1;
        end else if (job_publish && job_channel == 2'(c)) begin
          if (lock_ok) begin
            miss[c] <= 3'd0;
          end else if (!miss[c][2]) begin
            miss[c] <= miss[c] + 3'd1;
            ev_lost_lock[c] <= (miss[c] == 3'd3) & in_lock[c];
          end
        end
      end
    end
  end

  assign loop_busy = seed_busy | seed_done | (|seed_load) | (|seed_pending) | job_active
                   | (|ev_lost_lock) | (|ch_update);

endmodule
