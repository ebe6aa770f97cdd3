// Search sequencing of dwells, captures, passes and FFT jobs, with the settings kept for the list.
module search_ctrl #(
  parameter int NUM_PHASES = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [10:0] cfg_search_l,
  input  logic [13:0] cfg_code_period,
  input  logic [12:0] cfg_phase_offset,
  input  logic [31:0] cfg_slice0_freq,
  input  logic [31:0] cfg_slice1_freq,
  input  logic [7:0]  cfg_dwells,
  input  logic [5:0]  cfg_power_shift,
  input  logic [15:0] cfg_code_aid,
  input  logic        cfg_capture_timed,
  input  logic [31:0] cfg_capture_at,
  input  logic [31:0] cfg_dwell_spacing,
  input  logic        search_start,
  input  logic        search_abort,
  input  logic        bist_active,
  input  logic        sat_event,

  output logic        search_busy,
  output logic        capturing,
  output logic [7:0]  cur_dwell,
  output logic        ev_search_done,
  output logic        ev_search_aborted,
  output logic        ev_start_rejected,
  output logic        ev_capture_done,
  output logic        ev_capture_late,
  output logic        saturated,

  output logic [31:0] list_c1,
  output logic [10:0] list_l,
  output logic [13:0] list_p,
  output logic [12:0] list_offset,
  output logic [31:0] list_f0,
  output logic [31:0] list_f1,
  output logic [31:0] list_bin_step,
  output logic        list_ok,
  output logic        list_clear,
  output logic        list_publish,

  output logic        job_start,
  output logic        job_half,
  output logic        job_slice,
  output logic [8:0]  job_base,
  output logic [5:0]  job_phases,
  output logic        job_first,
  output logic        job_last,
  output logic [5:0]  set_power_shift,
  input  logic        job_busy,
  input  logic        job_done,

  output logic [31:0] set_slice0_freq,
  output logic [31:0] set_slice1_freq,
  output logic        search_clear,

  output logic        capture_req,
  output logic        capture_timed,
  output logic [31:0] capture_target,
  output logic [11:0] capture_words,
  input  logic        capture_first,
  input  logic [31:0] capture_count,
  input  logic        capture_done,
  input  logic        capture_late,
  input  logic        capture_busy,

  output logic        stream_read,
  output logic [10:0] stream_addr,
  output logic        stream_upper,
  output logic [6:0]  stream_ctrl,     // [0] valid [1] pass_first [2] slice [3] partial_first [4] load [5] dump [6] dump_last

  output logic        feed_prepare,
  output logic [12:0] feed_start,
  output logic [13:0] feed_period,
  input  logic        feed_ready,
  input  logic        feed_idle,

  input  logic        drain_done
);

  localparam int GROUPS = (256 + NUM_PHASES - 1) / NUM_PHASES;
  localparam int PASSES = 2 * GROUPS;
  localparam logic [8:0] LAST_BASE = 9'((GROUPS - 1) * NUM_PHASES);

  // SETTINGS
  logic [10:0] set_l;
  logic [13:0] set_p;
  logic [12:0] set_o;
  logic [7:0]  set_d;
  logic [15:0] set_aid;
  logic [31:0] set_spacing;
  logic [31:0] bin_step;

  logic [10:0] length_masked;
  logic [13:0] period_masked;
  logic        settings_ok;

  assign length_masked = {cfg_search_l[10:3], 3'b000};
  assign period_masked = {cfg_code_period[13:5], 5'b00000};
  assign settings_ok = (length_masked >= 11'd104) & (length_masked <= 11'd1024)
                     & (period_masked >= 14'd256) & (period_masked <= 14'd8192)
                     & ({1'b0, cfg_phase_offset} < period_masked) & (cfg_dwells != 8'd0);

  // TOP STATE
  typedef enum logic [1:0] {
    SEARCH_IDLE,
    SEARCH_CAPTURE,
    SEARCH_PASSES,
    SEARCH_FINISH
  } search_state_t;

  search_state_t state;
  logic          accept;
  logic          stop;
  logic          publish;
  logic          dwell_streamed;
  logic          capture_pending;
  logic          capture_started;

  assign accept = search_start & (state == SEARCH_IDLE) & ~bist_active & settings_ok;
  assign stop = (state != SEARCH_IDLE) & (search_abort | bist_active | capture_late);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEARCH_IDLE;
      set_l <= '0;
      set_p <= '0;
      set_o <= '0;
      set_d <= '0;
      set_aid <= '0;
      set_spacing <= '0;
      set_slice0_freq <= '0;
      set_slice1_freq <= '0;
      set_power_shift <= '0;
      capture_timed <= 1'b0;
      search_clear <= 1'b0;
      ev_start_rejected <= 1'b0;
      ev_search_aborted <= 1'b0;
      ev_capture_late <= 1'b0;
      ev_capture_done <= 1'b0;
      ev_search_done <= 1'b0;
      saturated <= 1'b0;
      cur_dwell <= '0;
      capture_req <= 1'b0;
      capture_pending <= 1'b0;
      capture_started <= 1'b0;
      capture_target <= '0;
    end else begin
      search_clear <= accept | stop;
      capture_started <= capture_first & (state == SEARCH_CAPTURE) & ~stop;
      ev_start_rejected <= search_start & ~accept;
      ev_search_aborted <= stop;
      ev_capture_late <= capture_late & (state != SEARCH_IDLE);
      ev_capture_done <= capture_done & (state != SEARCH_IDLE);
      ev_search_done <= publish;
      capture_req <= capture_pending & ~search_clear & ~stop;
      if (~search_clear)
        capture_pending <= 1'b0;

      if (accept)
        saturated <= 1'b0;
      else if (sat_event)
        saturated <= 1'b1;

      if (stop) begin
        state <= SEARCH_IDLE;
        cur_dwell <= '0;
        capture_pending <= 1'b0;
      end else begin
        case (state)
          SEARCH_IDLE: begin
            if (accept) begin
              state <= SEARCH_CAPTURE;
              set_l <= length_masked;
              set_p <= period_masked;
              set_o <= cfg_phase_offset;
              set_d <= cfg_dwells;
              set_aid <= cfg_code_aid;
              set_spacing <= cfg_dwell_spacing;
              set_slice0_freq <= cfg_slice0_freq;
              set_slice1_freq <= cfg_slice1_freq;
              set_power_shift <= cfg_power_shift;
              capture_timed <= cfg_capture_timed;
              capture_target <= cfg_capture_at;
              cur_dwell <= 8'd1;
              capture_pending <= 1'b1;
            end
          end

          SEARCH_CAPTURE: begin
            if (capture_started)
              capture_target <= capture_count + set_spacing;
            if (capture_done)
              state <= SEARCH_PASSES;
          end

          SEARCH_PASSES: begin
            if (dwell_streamed) begin
              if (cur_dwell == set_d) begin
                state <= SEARCH_FINISH;
              end else begin
                state <= SEARCH_CAPTURE;
                cur_dwell <= cur_dwell + 8'd1;
                capture_pending <= 1'b1;
              end
            end
          end

          SEARCH_FINISH: begin
            if (publish) begin
              state <= SEARCH_IDLE;
              cur_dwell <= '0;
            end
          end

          default: state <= SEARCH_IDLE;
        endcase
      end
    end
  end

  assign search_busy = (state != SEARCH_IDLE);
  assign capturing = capture_busy;
  assign capture_words = {set_l, 1'b0};
  assign feed_period = set_p;

  // BIN STEP DIVIDER
  // floor(2^28 / L) by restoring division, one quotient bit a cycle
  logic [4:0]  divide_step;
  logic        dividing;
  logic [11:0] divide_rem;
  logic [11:0] divide_trial;

  assign divide_trial = {divide_rem[10:0], (divide_step == 5'd28)} - {1'b0, set_l};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dividing <= 1'b0;
      divide_step <= '0;
      divide_rem <= '0;
      bin_step <= '0;
    end else if (accept) begin
      dividing <= 1'b1;
      divide_step <= 5'd28;
      divide_rem <= '0;
      bin_step <= '0;
    end else if (dividing) begin
      if (~divide_trial[11]) begin
        divide_rem <= divide_trial;
        bin_step <= {bin_step[30:0], 1'b1};
      end else begin
        divide_rem <= {divide_rem[10:0], (divide_step == 5'd28)};
        bin_step <= {bin_step[30:0], 1'b0};
      end
      divide_step <= divide_step - 5'd1;
      if (divide_step == 5'd0)
        dividing <= 1'b0;
    end
  end

  // CODE SHIFT
  // Sh = (E + delta) mod P for both slices, from the count of the dwell's first sample.
  // delta = (E F CODE_AID + 2^55) >>> 56 with shift-add multiplies and a restoring remainder.
  typedef enum logic [2:0] {
    SHIFT_IDLE,
    SHIFT_AID,
    SHIFT_LOAD,
    SHIFT_COUNT,
    SHIFT_ROUND,
    SHIFT_MODULO,
    SHIFT_DONE
  } shift_state_t;

  shift_state_t       shift_state;
  logic               shift_slice;
  logic [5:0]         shift_step;
  logic [31:0]        first_count;
  logic [31:0]        elapsed;
  logic signed [47:0] multiplicand;
  logic signed [49:0] product_high;
  logic [31:0]        product_low;
  logic signed [49:0] product_sum;
  logic signed [24:0] delta;
  logic signed [33:0] total;
  logic [33:0]        dividend;
  logic [14:0]        remainder_trial;
  logic [13:0]        remainder;
  logic [12:0]        code_shift [2];
  logic               shift_ready;

  assign product_sum = product_high + (product_low[0] ? 50'(multiplicand) : 50'sd0);
  assign delta = 25'((product_high + 50'sd8388608) >>> 24);
  assign total = 34'(elapsed) + 34'(delta);
  assign remainder_trial = {remainder, dividend[33]} - {1'b0, set_p};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_state <= SHIFT_IDLE;
      shift_slice <= 1'b0;
      shift_step <= '0;
      first_count <= '0;
      elapsed <= '0;
      multiplicand <= '0;
      product_high <= '0;
      product_low <= '0;
      dividend <= '0;
      remainder <= '0;
      code_shift[0] <= '0;
      code_shift[1] <= '0;
      shift_ready <= 1'b0;
    end else if (search_clear | dwell_streamed) begin
      shift_state <= SHIFT_IDLE;
      shift_ready <= 1'b0;
    end else if (capture_started) begin
      // A capture restarted after a front-end reset brings a new first count
      if (cur_dwell == 8'd1) begin
        first_count <= capture_count;
        elapsed <= '0;
      end else begin
        elapsed <= capture_count - first_count;
      end
      shift_ready <= 1'b0;
      shift_slice <= 1'b0;
      shift_state <= SHIFT_AID;
      shift_step <= 6'd15;
      multiplicand <= 48'(signed'(set_slice0_freq));
      product_high <= '0;
      product_low <= {16'd0, set_aid};
    end else begin
      case (shift_state)
        // F times CODE_AID, 16 steps
        SHIFT_AID: begin
          product_high <= product_sum >>> 1;
          product_low <= {product_sum[0], product_low[31:1]};
          shift_step <= shift_step - 6'd1;
          if (shift_step == 6'd0)
            shift_state <= SHIFT_LOAD;
        end

        SHIFT_LOAD: begin
          multiplicand <= {product_high[31:0], product_low[31:16]};
          product_high <= '0;
          product_low <= elapsed;
          shift_step <= 6'd31;
          shift_state <= SHIFT_COUNT;
        end

        // times E, 32 steps
        SHIFT_COUNT: begin
          product_high <= product_sum >>> 1;
          product_low <= {product_sum[0], product_low[31:1]};
          shift_step <= shift_step - 6'd1;
          if (shift_step == 6'd0)
            shift_state <= SHIFT_ROUND;
        end

        SHIFT_ROUND: begin
          dividend <= (total < 0) ? 34'(total + 34'({set_p, 17'd0})) : 34'(total);
          remainder <= '0;
          shift_step <= 6'd33;
          shift_state <= SHIFT_MODULO;
        end

        SHIFT_MODULO: begin
          if (~remainder_trial[14])
            remainder <= remainder_trial[13:0];
          else
            remainder <= {remainder[12:0], dividend[33]};
          dividend <= {dividend[32:0], 1'b0};
          shift_step <= shift_step - 6'd1;
          if (shift_step == 6'd0) begin
            if (shift_slice) begin
              shift_state <= SHIFT_DONE;
            end else begin
              shift_slice <= 1'b1;
              shift_state <= SHIFT_AID;
              shift_step <= 6'd15;
              multiplicand <= 48'(signed'(set_slice1_freq));
              product_high <= '0;
              product_low <= {16'd0, set_aid};
            end
          end
        end

        SHIFT_DONE: begin
          shift_ready <= 1'b1;
        end

        default: shift_state <= SHIFT_IDLE;
      endcase

      if (shift_state == SHIFT_MODULO && shift_step == 6'd0)
        code_shift[shift_slice] <= ~remainder_trial[14] ? remainder_trial[12:0] : {remainder[11:0], dividend[33]};
    end
  end

  // PASS PREPARATION
  // The code window of each pass is prepared one pass ahead, in pass order.
  logic [4:0]  prep_pass;
  logic [13:0] prep_start;
  logic [13:0] prep_sum;
  logic [13:0] prep_next;
  logic        feed_token;
  logic        launch;

  assign prep_sum = prep_start + 14'(NUM_PHASES);
  assign prep_next = (prep_sum >= set_p) ? prep_sum - set_p : prep_sum;

  logic [13:0] slice_start [2];
  logic [13:0] slice_sum [2];

  for (genvar s = 0; s < 2; s++) begin : g_slice_start
    assign slice_sum[s] = {1'b0, set_o} + {1'b0, code_shift[s]};
    assign slice_start[s] = (slice_sum[s] >= set_p) ? slice_sum[s] - set_p : slice_sum[s];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_pass <= '0;
      prep_start <= '0;
      feed_prepare <= 1'b0;
      feed_start <= '0;
      feed_token <= 1'b0;
    end else if (search_clear | dwell_streamed | capture_started) begin
      prep_pass <= '0;
      feed_prepare <= 1'b0;
      feed_token <= 1'b0;
    end else begin
      feed_prepare <= 1'b0;
      if (launch)
        feed_token <= 1'b0;
      // The first pass of a dwell may replace a window prepared from a discarded capture
      if (shift_ready & ~feed_token & (feed_idle | (prep_pass == 5'd0)) & (prep_pass != 5'(PASSES))) begin
        feed_prepare <= 1'b1;
        feed_token <= 1'b1;
        if (prep_pass == 5'd0 || prep_pass == 5'(GROUPS)) begin
          feed_start <= slice_start[prep_pass != 5'd0][12:0];
          prep_start <= slice_start[prep_pass != 5'd0];
        end else begin
          feed_start <= prep_next[12:0];
          prep_start <= prep_next;
        end
        prep_pass <= prep_pass + 5'd1;
      end
    end
  end

  // STREAM
  // Each partial is max(L/4, N) cycles: L/4 sample cycles, then waits while the
  // shadow chain drains. A pass reads its words one every two cycles.
  logic [8:0]  quarter;
  logic [8:0]  partial_cycles;
  logic [9:0]  gap_threshold;
  logic        in_pass;
  logic [8:0]  cycle;
  logic [3:0]  partial;
  logic [4:0]  launched;
  logic        launch_slice;
  logic        partial_end;
  logic        pass_end;
  logic        next_in_pass;
  logic [8:0]  next_cycle;
  logic [3:0]  next_partial;
  logic        next_final;
  logic        next_valid;
  logic        gap_ok;
  logic [1:0]  job_credit;
  logic [9:0]  job_age;

  assign quarter = {1'b0, set_l[10:3]} << 1;
  assign partial_cycles = (quarter > 9'(NUM_PHASES)) ? quarter : 9'(NUM_PHASES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      gap_threshold <= '0;
    else
      gap_threshold <= (10'(partial_cycles) + 10'd7 >= 10'(16 * NUM_PHASES)) ? 10'd0 : 10'(16 * NUM_PHASES) - 10'd7 - 10'(partial_cycles);
  end

  assign partial_end = in_pass & (cycle == partial_cycles - 9'd1);
  assign pass_end = partial_end & (partial == 4'd15);

  always_comb begin
    if (stream_ctrl[4]) begin
      next_in_pass = 1'b1;
      next_cycle = '0;
      next_partial = '0;
    end else if (in_pass & ~partial_end) begin
      next_in_pass = 1'b1;
      next_cycle = cycle + 9'd1;
      next_partial = partial;
    end else if (partial_end & ~pass_end) begin
      next_in_pass = 1'b1;
      next_cycle = '0;
      next_partial = partial + 4'd1;
    end else begin
      next_in_pass = 1'b0;
      next_cycle = '0;
      next_partial = '0;
    end
  end

  assign next_final = ~next_in_pass | ((next_cycle == partial_cycles - 9'd1) & (next_partial == 4'd15));
  assign next_valid = next_in_pass & (next_cycle < quarter);
  assign gap_ok = (job_credit == 2'd2) | ((job_credit == 2'd1) & (job_age >= gap_threshold));
  assign launch = (state == SEARCH_PASSES) & ~stop & next_final & ~stream_ctrl[4]
                & feed_token & ~feed_prepare & feed_ready & gap_ok & (launched != 5'(PASSES));
  assign dwell_streamed = (state == SEARCH_PASSES) & pass_end & (launched == 5'(PASSES));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_pass <= 1'b0;
      cycle <= '0;
      partial <= '0;
      launched <= '0;
      launch_slice <= 1'b0;
      stream_read <= 1'b0;
      stream_addr <= '0;
      stream_upper <= 1'b0;
      stream_ctrl <= '0;
    end else if (search_clear) begin
      in_pass <= 1'b0;
      cycle <= '0;
      partial <= '0;
      launched <= '0;
      stream_read <= 1'b0;
      stream_upper <= 1'b0;
      stream_ctrl <= '0;
    end else begin
      in_pass <= next_in_pass;
      cycle <= next_cycle;
      partial <= next_partial;
      stream_read <= next_valid & ~next_cycle[0];
      stream_upper <= next_cycle[0];
      if (stream_ctrl[4])
        stream_addr <= '0;
      else if (stream_read)
        stream_addr <= stream_addr + 11'd1;

      if (launch) begin
        launched <= launched + 5'd1;
        launch_slice <= (launched >= 5'(GROUPS));
      end
      if (dwell_streamed)
        launched <= '0;

      stream_ctrl[0] <= next_valid;
      stream_ctrl[1] <= next_in_pass & (next_cycle == 9'd0) & (next_partial == 4'd0);
      stream_ctrl[2] <= stream_ctrl[4] ? launch_slice : stream_ctrl[2];
      stream_ctrl[3] <= next_in_pass & (next_cycle == 9'd0);
      stream_ctrl[4] <= launch;
      stream_ctrl[5] <= partial_end;
      stream_ctrl[6] <= pass_end;
    end
  end

  // Passes two apart share a half. A pass starts only when the job reading its
  // half began long enough ago that the last FFT read comes before the first
  // drain write, because each half is a single-port macro.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_credit <= 2'd2;
      job_age <= '1;
    end else if (search_clear) begin
      job_credit <= 2'd2;
      job_age <= '1;
    end else begin
      job_credit <= job_credit - 2'(launch) + 2'(job_start);
      if (job_start)
        job_age <= '0;
      else if (job_age != '1)
        job_age <= job_age + 10'd1;
    end
  end

  // JOBS
  logic [4:0] drained;
  logic [8:0] drained_base;
  logic [7:0] drained_dwell;
  logic       pending;
  logic       pending_half;
  logic       pending_slice;
  logic [8:0] pending_base;
  logic       pending_first;
  logic       pending_last;
  logic       pending_final;
  logic       final_started;
  logic       job_issue;

  assign job_issue = pending & ~job_busy & ~job_start;
  assign publish = final_started & job_done & (state == SEARCH_FINISH) & ~stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained <= '0;
      drained_base <= '0;
      drained_dwell <= 8'd1;
      pending <= 1'b0;
      pending_half <= 1'b0;
      pending_slice <= 1'b0;
      pending_base <= '0;
      pending_first <= 1'b0;
      pending_last <= 1'b0;
      pending_final <= 1'b0;
      final_started <= 1'b0;
      job_start <= 1'b0;
      list_clear <= 1'b0;
      job_half <= 1'b0;
      job_slice <= 1'b0;
      job_base <= '0;
      job_first <= 1'b0;
      job_last <= 1'b0;
    end else if (search_clear) begin
      drained <= '0;
      drained_base <= '0;
      drained_dwell <= 8'd1;
      pending <= 1'b0;
      final_started <= 1'b0;
      job_start <= 1'b0;
      list_clear <= 1'b0;
    end else begin
      // The working list is emptied with the first job of the last dwell, when
      // no job of an earlier dwell or an aborted search can still feed it.
      job_start <= job_issue;
      list_clear <= job_issue & pending_last & (pending_base == 9'd0) & ~pending_slice;
      if (job_issue) begin
        pending <= 1'b0;
        job_half <= pending_half;
        job_slice <= pending_slice;
        job_base <= pending_base;
        job_first <= pending_first;
        job_last <= pending_last;
        final_started <= pending_final;
      end

      if (drain_done & search_busy) begin
        pending <= 1'b1;
        pending_half <= drained[0];
        pending_slice <= (drained >= 5'(GROUPS));
        pending_base <= drained_base;
        pending_first <= (drained_dwell == 8'd1);
        pending_last <= (drained_dwell == set_d);
        pending_final <= (drained_dwell == set_d) & (drained == 5'(PASSES - 1));
        drained_base <= (drained_base == LAST_BASE) ? 9'd0 : drained_base + 9'(NUM_PHASES);
        if (drained == 5'(PASSES - 1)) begin
          drained <= '0;
          drained_dwell <= drained_dwell + 8'd1;
        end else begin
          drained <= drained + 5'd1;
        end
      end
    end
  end

  assign job_phases = 6'(NUM_PHASES);

  // LIST SETTINGS
  // peak_sort copies the entries at the same edge as these settings, so that a seed or a
  // register read never meets the entries of one list with the settings of the other.
  logic [31:0] search_c1;

  assign search_c1 = first_count;
  assign list_publish = publish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_ok <= 1'b0;
      list_c1 <= '0;
      list_l <= '0;
      list_p <= '0;
      list_offset <= '0;
      list_f0 <= '0;
      list_f1 <= '0;
      list_bin_step <= '0;
    end else begin
      if (publish) begin
        list_ok <= 1'b1;
        list_c1 <= search_c1;
        list_l <= set_l;
        list_p <= set_p;
        list_offset <= set_o;
        list_f0 <= set_slice0_freq;
        list_f1 <= set_slice1_freq;
        list_bin_step <= bin_step;
      end
    end
  end

endmodule
