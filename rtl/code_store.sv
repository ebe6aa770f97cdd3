// Replica memory arbitration and the code window feed of the search.
module code_store #(
  parameter int NUM_PHASES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        code_men,
  output logic        code_wen,
  output logic        code_ren,
  output logic [7:0]  code_addr,
  output logic [31:0] code_din,
  input  logic [31:0] code_dout,
  input  logic        code_host_req,
  input  logic        code_host_we,
  input  logic [7:0]  code_host_addr,
  input  logic [31:0] code_host_wdata,
  output logic        code_host_ack,
  output logic [31:0] code_host_rdata,
  input  logic [3:0]  code_ch_req,
  input  logic [31:0] code_ch_addr_flat,
  output logic [3:0]  code_ch_ack,
  output logic [31:0] code_rdata,
  input  logic        search_clear,
  input  logic        feed_prepare,
  input  logic [12:0] feed_start,
  input  logic [13:0] feed_period,
  output logic        feed_ready,
  output logic        feed_idle,
  input  logic        window_shift,
  input  logic        window_load,
  output logic [3:0]  window_nibble,
  output logic [39:0] window_preload,
  output logic [1:0]  window_offset,
  output logic        busy
);

  localparam int WINDOW_BITS = 4 * ((NUM_PHASES + 9) / 4);
  localparam int WINDOW_NIBBLES = WINDOW_BITS / 4;

  // Tag of a read in flight: 0 none, 1 host, 2..5 channel, 6 ring 0, 7 ring 1
  localparam logic [2:0] TAG_NONE = 3'd0;
  localparam logic [2:0] TAG_HOST = 3'd1;
  localparam logic [2:0] TAG_RING = 3'd6;

  // RINGS
  // Each ring holds two replica words and reads them out a nibble at a time.
  // The active ring feeds the running pass; the other one fills the preload
  // of the next pass and then keeps its words for that pass.
  typedef enum logic [1:0] {
    PREP_IDLE,
    PREP_FILL,
    PREP_READY
  } prep_state_t;

  prep_state_t             prep_state;
  logic                    active_ring;
  logic [1:0]              ring_run;
  logic [31:0]             ring_word [2][2];
  logic [1:0]              ring_full [2];
  logic [1:0]              ring_wait [2];
  logic                    ring_fill_slot [2];
  logic [3:0]              ring_pointer [2];
  logic [7:0]              ring_fetch [2];
  logic [3:0]              ring_nibble [2];
  logic [1:0]              ring_need;
  logic [1:0]              ring_pop;
  logic [WINDOW_BITS-1:0]  preload;
  logic [1:0]              preload_offset;
  logic [3:0]              preload_count;
  logic [8:0]              period_words;
  logic                    prep_ring;
  logic [1:0]              ring_restart;
  logic                    slot_delay [3];

  assign prep_ring = ~active_ring;
  assign period_words = feed_period[13:5];

  for (genvar r = 0; r < 2; r++) begin : g_ring_view
    logic [63:0] pair;
    assign pair = {ring_word[r][1], ring_word[r][0]};
    assign ring_nibble[r] = pair[4*ring_pointer[r] +: 4];
    assign ring_need[r] = ring_run[r] & ~ring_restart[r] & ~ring_full[r][ring_fill_slot[r]] & ~ring_wait[r][ring_fill_slot[r]];
  end

  always_comb begin
    ring_pop = '0;
    ring_pop[active_ring] = window_shift & ring_run[active_ring];
    ring_pop[prep_ring] = (prep_state == PREP_FILL) & ring_full[prep_ring][ring_pointer[prep_ring][3]];
  end

  // ARBITRATION
  logic        grant_search;
  logic        grant_ring;
  logic        grant_host;
  logic        grant_channel;
  logic [1:0]  grant_index;
  logic [1:0]  round_robin;
  logic        host_wait;
  logic [3:0]  channel_wait;
  logic [3:0]  channel_ready;
  logic [2:0]  tag_delay [3];

  assign grant_search = ring_need[0] | ring_need[1];
  assign grant_ring = ring_need[active_ring] ? active_ring : prep_ring;
  assign grant_host = ~grant_search & code_host_req & ~host_wait;
  assign channel_ready = code_ch_req & ~channel_wait;

  always_comb begin
    grant_channel = 1'b0;
    grant_index = round_robin;
    for (int step = 3; step >= 0; step--) begin
      if (channel_ready[2'(round_robin + 2'(step))]) begin
        grant_channel = ~grant_search & ~grant_host;
        grant_index = 2'(round_robin + 2'(step));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_men <= 1'b0;
      code_wen <= 1'b0;
      code_ren <= 1'b0;
      code_addr <= '0;
      code_din <= '0;
      tag_delay[0] <= TAG_NONE;
      slot_delay[0] <= 1'b0;
      round_robin <= '0;
    end else begin
      code_men <= grant_search | grant_host | grant_channel;
      code_wen <= grant_host & code_host_we;
      code_ren <= grant_search | (grant_host & ~code_host_we) | grant_channel;
      if (grant_search) begin
        code_addr <= ring_fetch[grant_ring];
        tag_delay[0] <= TAG_RING + 3'(grant_ring);
        slot_delay[0] <= ring_fill_slot[grant_ring];
      end else if (grant_host) begin
        code_addr <= code_host_addr;
        code_din <= code_host_wdata;
        tag_delay[0] <= TAG_HOST;
      end else if (grant_channel) begin
        code_addr <= code_ch_addr_flat[8*grant_index +: 8];
        tag_delay[0] <= 3'd2 + 3'(grant_index);
        round_robin <= grant_index + 2'd1;
      end else begin
        tag_delay[0] <= TAG_NONE;
      end
    end
  end

  // Ring reads in flight are dropped when their ring is restarted

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_delay[1] <= TAG_NONE;
      tag_delay[2] <= TAG_NONE;
      slot_delay[1] <= 1'b0;
      slot_delay[2] <= 1'b0;
      host_wait <= 1'b0;
      channel_wait <= '0;
      code_host_ack <= 1'b0;
      code_ch_ack <= '0;
    end else begin
      tag_delay[1] <= (tag_delay[0] >= TAG_RING && ring_restart[tag_delay[0][0]]) ? TAG_NONE : tag_delay[0];
      tag_delay[2] <= (tag_delay[1] >= TAG_RING && ring_restart[tag_delay[1][0]]) ? TAG_NONE : tag_delay[1];
      slot_delay[1] <= slot_delay[0];
      slot_delay[2] <= slot_delay[1];
      code_host_ack <= (tag_delay[1] == TAG_HOST);
      for (int c = 0; c < 4; c++)
        code_ch_ack[c] <= (tag_delay[1] == 3'd2 + 3'(c));
      if (grant_host)
        host_wait <= 1'b1;
      else if (code_host_ack)
        host_wait <= 1'b0;
      for (int c = 0; c < 4; c++) begin
        if (grant_channel && grant_index == 2'(c))
          channel_wait[c] <= 1'b1;
        else if (code_ch_ack[c])
          channel_wait[c] <= 1'b0;
      end
    end
  end

  assign code_host_rdata = code_dout;
  assign code_rdata = code_dout;

  // RING CONTROL
  logic start_prep;
  logic switch_ring;

  assign start_prep = feed_prepare & (prep_state == PREP_IDLE);
  assign switch_ring = window_load & (prep_state == PREP_READY);

  always_comb begin
    ring_restart = '0;
    if (search_clear)
      ring_restart = 2'b11;
    else if (start_prep)
      ring_restart[prep_ring] = 1'b1;
  end

  for (genvar r = 0; r < 2; r++) begin : g_ring
    logic       returned;
    logic [8:0] fetch_next;

    assign returned = (tag_delay[2] == TAG_RING + 3'(r)) & ~ring_restart[r];
    assign fetch_next = {1'b0, ring_fetch[r]} + 9'd1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ring_run[r] <= 1'b0;
        ring_full[r] <= '0;
        ring_wait[r] <= '0;
        ring_fill_slot[r] <= 1'b0;
        ring_pointer[r] <= '0;
        ring_fetch[r] <= '0;
        ring_word[r][0] <= '0;
        ring_word[r][1] <= '0;
      end else if (ring_restart[r]) begin
        ring_run[r] <= ~search_clear;
        ring_full[r] <= '0;
        ring_wait[r] <= '0;
        ring_fill_slot[r] <= 1'b0;
        ring_pointer[r] <= {1'b0, feed_start[4:2]};
        ring_fetch[r] <= feed_start[12:5];
      end else begin
        if (switch_ring && r == int'(active_ring))
          ring_run[r] <= 1'b0;

        if (ring_need[r] && grant_search && grant_ring == 1'(r)) begin
          ring_wait[r][ring_fill_slot[r]] <= 1'b1;
          ring_fill_slot[r] <= ~ring_fill_slot[r];
          ring_fetch[r] <= (fetch_next == period_words) ? 8'd0 : fetch_next[7:0];
        end

        if (returned) begin
          ring_word[r][slot_delay[2]] <= code_dout;
          ring_full[r][slot_delay[2]] <= 1'b1;
          ring_wait[r][slot_delay[2]] <= 1'b0;
        end

        if (ring_pop[r]) begin
          ring_pointer[r] <= ring_pointer[r] + 4'd1;
          if (ring_pointer[r][2:0] == 3'd7)
            ring_full[r][ring_pointer[r][3]] <= 1'b0;
        end
      end
    end
  end

  // PRELOAD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_state <= PREP_IDLE;
      active_ring <= 1'b1;
      preload <= '0;
      preload_offset <= '0;
      preload_count <= '0;
    end else if (search_clear) begin
      prep_state <= PREP_IDLE;
      active_ring <= 1'b1;
    end else begin
      case (prep_state)
        PREP_IDLE: begin
          if (start_prep) begin
            prep_state <= PREP_FILL;
            preload_offset <= feed_start[1:0];
            preload_count <= '0;
          end
        end

        PREP_FILL: begin
          if (ring_pop[prep_ring]) begin
            preload <= {ring_nibble[prep_ring], preload[WINDOW_BITS-1:4]};
            preload_count <= preload_count + 4'd1;
            if (preload_count == 4'(WINDOW_NIBBLES - 1))
              prep_state <= PREP_READY;
          end
        end

        PREP_READY: begin
          if (switch_ring) begin
            prep_state <= PREP_IDLE;
            active_ring <= prep_ring;
          end
        end

        default: prep_state <= PREP_IDLE;
      endcase
    end
  end

  assign feed_ready = (prep_state == PREP_READY);
  assign feed_idle = (prep_state == PREP_IDLE);
  assign window_nibble = ring_nibble[active_ring];
  assign window_preload = 40'(preload);
  assign window_offset = preload_offset;
  assign busy = (tag_delay[0] != TAG_NONE) | (tag_delay[1] != TAG_NONE) | (tag_delay[2] != TAG_NONE) | host_wait | (|channel_wait);

endmodule
