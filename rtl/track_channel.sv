// Tracking channel with carrier and code NCOs and early, prompt and late correlators.
module track_channel (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic [3:0]  smp_i,
  input  logic [3:0]  smp_q,
  input  logic [31:0] smp_count,
  input  logic        bist_active,

  input  logic        seed_accept,
  input  logic        stop,
  input  logic        seed_load,
  input  logic [12:0] seed_index,
  input  logic [8:0]  seed_words,
  input  logic [10:0] seed_length,
  input  logic [31:0] seed_start,

  input  logic        update_valid,
  input  logic [31:0] update_freq,
  input  logic [31:0] update_rate,

  output logic        dump_valid,
  input  logic        dump_ack,
  output logic [95:0] dump_data,
  output logic [12:0] dump_code,

  output logic        running,
  output logic        armed,
  output logic        active,
  output logic        ev_seed_late,

  output logic        code_req,
  output logic [7:0]  code_addr,
  input  logic        code_ack,
  input  logic [31:0] code_rdata
);

  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] SEEDING = 3'd1;
  localparam logic [2:0] FILLING = 3'd2;
  localparam logic [2:0] ARMED   = 3'd3;
  localparam logic [2:0] RUNNING = 3'd4;

  logic [2:0]  state;
  logic        cancel;

  logic [31:0] theta;
  logic [31:0] freq;
  logic [31:0] frac;
  logic [31:0] rate;
  logic [12:0] index;
  logic [8:0]  words;
  logic [10:0] length;
  logic [10:0] dump_count;
  logic [31:0] target;               // Ns while armed, M of the last dump while running
  logic        seen;                 // a sample was seen while armed
  logic        update_pending;

  logic        prev_bit;             // bit 31 of the word before word_curr
  logic [31:0] word_curr;
  logic [31:0] word_next;
  logic [1:0]  fetch_slot;
  logic        fetch_keep;
  logic [1:0]  fill_count;

  logic        s1_valid;
  logic        s1_first;
  logic        s1_last;
  logic [3:0]  s1_i;
  logic [3:0]  s1_q;

  logic        s2_valid;
  logic        s2_first;
  logic        s2_last;
  logic [4:0]  s2_ri;
  logic [4:0]  s2_rq;
  logic [1:0]  s2_step;

  logic [15:0] ring [6];              // early I, early Q, prompt I, prompt Q, late I, late Q
  logic [2:0]  ring_step;
  logic        ring_busy;
  logic        ring_first;
  logic        ring_dump;

  // CONTROL
  assign cancel = bist_active | stop | seed_accept;

  assign running = (state == RUNNING);
  assign armed = (state == SEEDING) | (state == FILLING) | (state == ARMED);
  // The gate stays open until a fetch is answered and the late event has cleared.
  assign active = (state != IDLE) | code_req | ev_seed_late;

  // SHARED ADDER
  // One adder takes the count compare at smp_valid, theta + F in the next stage and
  // frac + a in the one after. Samples are far enough apart that these never meet.
  logic [33:0] nco_x;
  logic [33:0] nco_y;
  logic        nco_carry;
  logic [33:0] nco_sum;

  always_comb begin
    if (smp_valid) begin
      nco_x = {2'b00, smp_count};
      nco_y = {2'b11, ~target};
      nco_carry = 1'b1;
    end else if (s1_valid) begin
      nco_x = {2'b00, theta};
      nco_y = {2'b00, freq};
      nco_carry = 1'b0;
    end else begin
      nco_x = {2'b00, frac};
      nco_y = {{2{rate[31]}}, rate};
      nco_carry = 1'b0;
    end
  end

  assign nco_sum = nco_x + nco_y + {33'd0, nco_carry};

  // SAMPLE ARRIVAL
  logic [31:0] count_diff;
  logic        count_reached;
  logic        count_past;
  logic        count_after_dump;
  logic        late_now;
  logic        start_now;
  logic        take;
  logic        apply_update;
  logic        dump_first;
  logic        dump_last;

  logic        arrival;

  assign count_diff = nco_sum[31:0];

  // The compare takes the cycle of smp_valid and the sample is taken in the next one.
  // The sample inputs hold until the next smp_valid, which is many cycles away.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival <= 1'b0;
      count_reached <= 1'b0;
      count_past <= 1'b0;
      count_after_dump <= 1'b0;
    end else begin
      arrival <= smp_valid;
      if (smp_valid) begin
        count_reached <= ~count_diff[31];
        count_past <= ~count_diff[31] & (count_diff != 32'd0);
        count_after_dump <= ~count_diff[31] & (count_diff[30:2] != 29'd0);
      end
    end
  end

  assign late_now = arrival & (state == ARMED) & ~seen & count_past;
  assign start_now = arrival & (state == ARMED) & count_reached & ~late_now;
  assign take = start_now | (arrival & (state == RUNNING));
  assign apply_update = arrival & (state == RUNNING) & (update_pending | update_valid) & count_after_dump;

  assign dump_first = start_now | (dump_count == 11'd0);
  assign dump_last = ~start_now & (dump_count == length - 11'd1);

  // fill address of the word before the seeded index
  logic [7:0] seed_word;
  logic [7:0] prev_word;
  logic [7:0] addr_after;

  assign seed_word = index[12:5];
  assign prev_word = (seed_word == 8'd0) ? 8'(words - 9'd1) : seed_word - 8'd1;
  assign addr_after = ({1'b0, code_addr} + 9'd1 == words) ? 8'd0 : code_addr + 8'd1;

  // ROTATION
  // A quarter turn of the sample is exact, so the table index splits into a quadrant,
  // applied to (I, Q) first, and rows 0 to 3 of the table. One product unit gives rI
  // in the first cycle and rQ, as the rI of (Q', -I'), in the second.
  logic signed [4:0] quadrant_i;
  logic signed [4:0] quadrant_q;
  logic signed [4:0] rotate_x;
  logic signed [4:0] rotate_y;
  logic [1:0]  rotate_row;
  logic signed [4:0] held_x;
  logic signed [4:0] held_y;
  logic [1:0]  held_row;
  logic        held_valid;

  always_comb begin
    case (theta[31:30])
      2'd0: begin
        quadrant_i = 5'(signed'(s1_i));
        quadrant_q = 5'(signed'(s1_q));
      end
      2'd1: begin
        quadrant_i = 5'(signed'(s1_q));
        quadrant_q = -5'(signed'(s1_i));
      end
      2'd2: begin
        quadrant_i = -5'(signed'(s1_i));
        quadrant_q = -5'(signed'(s1_q));
      end
      default: begin
        quadrant_i = -5'(signed'(s1_q));
        quadrant_q = 5'(signed'(s1_i));
      end
    endcase
  end

  assign rotate_x = s1_valid ? quadrant_i : held_x;
  assign rotate_y = s1_valid ? quadrant_q : held_y;
  assign rotate_row = s1_valid ? theta[29:28] : held_row;

  logic signed [3:0] cos_value;
  logic signed [3:0] sin_value;

  always_comb begin
    case (rotate_row)
      2'd0: begin
        cos_value = 4'sd7;
        sin_value = 4'sd0;
      end
      2'd1: begin
        cos_value = 4'sd6;
        sin_value = 4'sd3;
      end
      2'd2: begin
        cos_value = 4'sd5;
        sin_value = 4'sd5;
      end
      default: begin
        cos_value = 4'sd3;
        sin_value = 4'sd6;
      end
    endcase
  end

  logic signed [8:0] rotate_sum;

  assign rotate_sum = rotate_x * cos_value + rotate_y * sin_value + 9'sd4;

  // replica bits i + 1, i and i - 1 for the early, prompt and late steps of the ring
  logic [33:0] code_window;
  logic [63:0] code_window_wide;
  logic [5:0]  code_position;

  assign code_window = {word_next[0], word_curr, prev_bit};

  // Outside the ring steps the position can wrap below zero; the padding keeps
  // that unused read defined.
  assign code_window_wide = {30'd0, code_window};
  assign code_position = {1'b0, index[4:0]} + 6'd2 - {4'd0, ring_step[2:1]};

  // CODE INDEX STEP
  logic [13:0] period;
  logic [13:0] index_sum;
  logic [13:0] index_wrap;
  logic [12:0] index_next;
  logic        word_change;

  assign period = {words, 5'd0};
  assign index_sum = {1'b0, index} + ((s2_step == 2'b11) ? 14'd0 : (s2_step == 2'b00) ? 14'd1 : 14'd2);
  assign index_wrap = index_sum - period;
  assign index_next = index_wrap[13] ? index_sum[12:0] : index_wrap[12:0];
  assign word_change = (index_next[12:5] != index[12:5]);

  // ACCUMULATION
  // The six correlators share one adder. Each sample rotates the ring once, six
  // cycles, and the head word goes through the adder into the tail.
  logic [4:0]  ring_value;
  logic        ring_negate;
  logic        ring_last;
  logic [15:0] ring_base;
  logic [15:0] ring_addend;
  logic [15:0] ring_sum;

  assign ring_value = ring_step[0] ? s2_rq : s2_ri;

  assign ring_negate = code_window_wide[code_position];
  assign ring_last = ring_busy & (ring_step == 3'd5);

  // replica bit 1 stands for -1
  assign ring_base = ring_first ? 16'd0 : ring[0];
  assign ring_addend = {{11{ring_value[4] ^ ring_negate}}, ring_value ^ {5{ring_negate}}};
  assign ring_sum = ring_base + ring_addend + {15'd0, ring_negate};

  // STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      seen <= 1'b0;
      ev_seed_late <= 1'b0;
    end else begin
      ev_seed_late <= 1'b0;
      if (bist_active | stop) begin
        state <= IDLE;
      end else if (seed_accept) begin
        state <= SEEDING;
      end else begin
        case (state)
          SEEDING: begin
            if (seed_load) begin
              state <= FILLING;
            end
          end
          FILLING: begin
            if (fill_count == 2'd3 && !code_req) begin
              state <= ARMED;
              seen <= 1'b0;
            end
          end
          ARMED: begin
            if (late_now) begin
              state <= IDLE;
              ev_seed_late <= 1'b1;
            end else if (start_now) begin
              state <= RUNNING;
            end else if (arrival) begin
              seen <= 1'b1;
            end
          end
          default: ;
        endcase
      end
    end
  end

  // SEED AND LOOP UPDATES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq <= 32'd0;
      rate <= 32'd0;
      words <= 9'd0;
      length <= 11'd0;
      target <= 32'd0;
      update_pending <= 1'b0;
      dump_count <= 11'd0;
    end else begin
      if (seed_load && state == SEEDING && !cancel) begin
        freq <= update_freq;
        rate <= update_rate;
        words <= seed_words;
        length <= seed_length;
        target <= seed_start;
        update_pending <= 1'b0;
        dump_count <= 11'd0;
      end else if (cancel) begin
        update_pending <= 1'b0;
      end else begin
        if (apply_update) begin
          freq <= update_freq;
          rate <= update_rate;
          update_pending <= 1'b0;
        end else if (update_valid && state == RUNNING) begin
          update_pending <= 1'b1;
        end
        if (take) begin
          dump_count <= dump_last ? 11'd0 : (start_now ? 11'd1 : dump_count + 11'd1);
          if (dump_last) begin
            target <= smp_count;
          end
        end
      end
    end
  end

  // PIPELINE STAGE 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_first <= 1'b0;
      s1_last <= 1'b0;
      s1_i <= 4'd0;
      s1_q <= 4'd0;
    end else begin
      s1_valid <= take & ~cancel;
      if (take) begin
        s1_first <= dump_first;
        s1_last <= dump_last;
        s1_i <= smp_i;
        s1_q <= smp_q;
      end
    end
  end

  // PIPELINE STAGE 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_first <= 1'b0;
      s2_last <= 1'b0;
      s2_ri <= 5'd0;
      s2_rq <= 5'd0;
      s2_step <= 2'd0;
      held_valid <= 1'b0;
      held_x <= 5'd0;
      held_y <= 5'd0;
      held_row <= 2'd0;
      theta <= 32'd0;
      frac <= 32'd0;
    end else begin
      held_valid <= s1_valid & ~cancel;
      s2_valid <= held_valid & ~cancel;
      if (seed_load && state == SEEDING && !cancel) begin
        theta <= 32'd0;
        frac <= 32'h80000000;
      end else if (s1_valid) begin
        s2_first <= s1_first;
        s2_last <= s1_last;
        s2_ri <= rotate_sum[7:3];
        held_x <= quadrant_q;
        held_y <= -quadrant_i;
        held_row <= theta[29:28];
        theta <= nco_sum[31:0];
      end
      if (held_valid) begin
        s2_rq <= rotate_sum[7:3];
        s2_step <= nco_sum[33:32];
        frac <= nco_sum[31:0];
      end
    end
  end

  // CORRELATORS AND DUMP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_step <= 3'd0;
      ring_busy <= 1'b0;
      ring_first <= 1'b0;
      ring_dump <= 1'b0;
    end else begin
      ring_dump <= 1'b0;
      if (cancel) begin
        ring_busy <= 1'b0;
      end else if (s2_valid) begin
        ring_busy <= 1'b1;
        ring_step <= 3'd0;
        ring_first <= s2_first;
      end else if (ring_busy) begin
        ring_step <= ring_step + 3'd1;
        if (ring_step == 3'd5) begin
          ring_busy <= 1'b0;
          ring_dump <= s2_last;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 6; k++) begin
        ring[k] <= 16'd0;
      end
    end else if (ring_busy) begin
      for (int k = 0; k < 5; k++) begin
        ring[k] <= ring[k + 1];
      end
      ring[5] <= ring_sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
      dump_data <= 96'd0;
      dump_code <= 13'd0;
    end else begin
      if (s2_valid && s2_last) begin
        dump_code <= index;
      end
      if (cancel) begin
        dump_valid <= 1'b0;
      end else if (ring_dump) begin
        dump_valid <= 1'b1;
        dump_data <= {ring[0], ring[1], ring[2], ring[3], ring[4], ring[5]};
      end else if (dump_ack) begin
        dump_valid <= 1'b0;
      end
    end
  end

  // CODE INDEX AND REPLICA WINDOW
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= 13'd0;
      prev_bit <= 1'b0;
      word_curr <= 32'd0;
      word_next <= 32'd0;
      code_req <= 1'b0;
      code_addr <= 8'd0;
      fetch_slot <= 2'd0;
      fetch_keep <= 1'b0;
      fill_count <= 2'd0;
    end else begin
      if (seed_load && state == SEEDING && !cancel) begin
        index <= seed_index;
        fill_count <= 2'd0;
      end else if (ring_last && !cancel) begin
        index <= index_next;
        if (word_change) begin
          prev_bit <= word_curr[31];
          word_curr <= word_next;
        end
      end

      if (code_req) begin
        if (code_ack) begin
          code_req <= 1'b0;
          if (fetch_keep && !cancel) begin
            case (fetch_slot)
              2'd0: prev_bit <= code_rdata[31];
              2'd1: word_curr <= code_rdata;
              default: word_next <= code_rdata;
            endcase
          end
        end
        if (cancel) begin
          fetch_keep <= 1'b0;
        end
      end else if (state == FILLING && fill_count != 2'd3 && !cancel) begin
        code_req <= 1'b1;
        code_addr <= (fill_count == 2'd0) ? prev_word : addr_after;
        fetch_slot <= fill_count;
        fetch_keep <= 1'b1;
        fill_count <= fill_count + 2'd1;
      end else if (ring_last && word_change && !cancel) begin
        code_req <= 1'b1;
        code_addr <= addr_after;
        fetch_slot <= 2'd2;
        fetch_keep <= 1'b1;
      end
    end
  end

endmodule
