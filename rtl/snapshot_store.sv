// Snapshot capture into four 512x64 memories and the pass read stream.
module snapshot_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         smp_valid,
  input  logic [3:0]   smp_i,
  input  logic [3:0]   smp_q,
  input  logic [31:0]  smp_count,
  input  logic         fe_reset_active,
  input  logic         search_clear,
  input  logic         capture_req,
  input  logic         capture_timed,
  input  logic [31:0]  capture_target,
  input  logic [11:0]  capture_words,
  output logic         capture_busy,
  output logic         capture_first,
  output logic [31:0]  capture_count,
  output logic         capture_done,
  output logic         capture_late,
  input  logic         stream_read,
  input  logic [10:0]  stream_addr,
  input  logic         stream_upper,
  input  logic [6:0]   stream_ctrl,
  output logic [6:0]   snap_ctrl,
  output logic [31:0]  snap_samples,
  output logic [3:0]   snap_men,
  output logic [3:0]   snap_wen,
  output logic [3:0]   snap_ren,
  output logic [8:0]   snap_addr,
  output logic [63:0]  snap_din,
  input  logic [255:0] snap_dout_flat
);

  // CAPTURE
  typedef enum logic [1:0] {
    CAPTURE_IDLE,
    CAPTURE_WAIT,
    CAPTURE_RUN
  } capture_state_t;

  capture_state_t     state;
  logic               timed;
  logic [31:0]        target;
  logic [11:0]        last_word;
  logic [2:0]         byte_index;
  logic [10:0]        word_index;
  logic [63:0]        pack;
  logic               write_pending;
  logic [10:0]        write_addr;
  logic               write_last;
  logic               write_grant;
  logic signed [31:0] lead;
  logic               reset_seen;
  logic               at_target;
  logic               last_packed;

  assign lead = signed'(smp_count - target);
  assign at_target = ~timed | (lead == 32'sd0);
  assign write_grant = write_pending & ~stream_read;
  assign last_packed = write_pending & write_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CAPTURE_IDLE;
      timed <= 1'b0;
      target <= '0;
      last_word <= '0;
      byte_index <= '0;
      word_index <= '0;
      pack <= '0;
      write_pending <= 1'b0;
      write_addr <= '0;
      write_last <= 1'b0;
      reset_seen <= 1'b0;
      capture_first <= 1'b0;
      capture_count <= '0;
      capture_done <= 1'b0;
      capture_late <= 1'b0;
    end else if (search_clear) begin
      state <= CAPTURE_IDLE;
      write_pending <= 1'b0;
      capture_first <= 1'b0;
      capture_done <= 1'b0;
      capture_late <= 1'b0;
    end else begin
      capture_first <= 1'b0;
      capture_done <= 1'b0;
      capture_late <= 1'b0;
      reset_seen <= fe_reset_active;

      if (write_grant) begin
        write_pending <= 1'b0;
        if (write_last) begin
          capture_done <= 1'b1;
          state <= CAPTURE_IDLE;
        end
      end

      case (state)
        CAPTURE_IDLE: begin
          if (capture_req) begin
            state <= CAPTURE_WAIT;
            timed <= capture_timed;
            target <= capture_target;
            last_word <= capture_words - 12'd1;
          end
        end

        CAPTURE_WAIT: begin
          if (smp_valid & ~fe_reset_active) begin
            if (timed & (lead > 32'sd0)) begin
              capture_late <= 1'b1;
              state <= CAPTURE_IDLE;
            end else if (at_target) begin
              state <= CAPTURE_RUN;
              capture_first <= 1'b1;
              capture_count <= smp_count;
              pack <= {56'd0, smp_i, smp_q};
              byte_index <= 3'd1;
              word_index <= '0;
            end
          end
        end

        CAPTURE_RUN: begin
          // A front-end reset discards the capture: untimed restarts, timed is late
          if (fe_reset_active & ~reset_seen & ~last_packed) begin
            write_pending <= 1'b0;
            if (timed) begin
              capture_late <= 1'b1;
              state <= CAPTURE_IDLE;
            end else begin
              state <= CAPTURE_WAIT;
            end
          end else if (smp_valid & ~last_packed) begin
            for (int b = 0; b < 8; b++) begin
              if (byte_index == 3'(b)) begin
                pack[8*b +: 8] <= {smp_i, smp_q};
              end
            end
            byte_index <= byte_index + 3'd1;
            if (byte_index == 3'd7) begin
              write_pending <= 1'b1;
              write_addr <= word_index;
              write_last <= ({1'b0, word_index} == last_word);
              word_index <= word_index + 11'd1;
            end
          end
        end

        default: state <= CAPTURE_IDLE;
      endcase
    end
  end

  assign capture_busy = (state != CAPTURE_IDLE);

  // MEMORY PORTS
  logic [1:0] read_macro;
  logic [1:0] write_macro;

  assign read_macro = stream_addr[10:9];
  assign write_macro = write_addr[10:9];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      snap_ren[m] = stream_read & (read_macro == 2'(m));
      snap_wen[m] = write_grant & (write_macro == 2'(m));
      snap_men[m] = snap_ren[m] | snap_wen[m];
    end
  end

  assign snap_addr = stream_read ? stream_addr[8:0] : write_addr[8:0];
  assign snap_din = pack;

  // STREAM
  logic [1:0] macro_hold;
  logic [1:0] macro_delay [2];
  logic       upper_delay [2];
  logic [6:0] ctrl_delay;
  logic [1:0] macro_now;
  logic [63:0] word;

  assign macro_now = stream_read ? read_macro : macro_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_hold <= '0;
      macro_delay[0] <= '0;
      macro_delay[1] <= '0;
      upper_delay[0] <= 1'b0;
      upper_delay[1] <= 1'b0;
      ctrl_delay <= '0;
      snap_ctrl <= '0;
    end else begin
      macro_hold <= macro_now;
      macro_delay[0] <= macro_now;
      macro_delay[1] <= macro_delay[0];
      upper_delay[0] <= stream_upper;
      upper_delay[1] <= upper_delay[0];
      ctrl_delay <= search_clear ? 7'd0 : stream_ctrl;
      snap_ctrl <= search_clear ? 7'd0 : ctrl_delay;
    end
  end

  assign word = snap_dout_flat[64*macro_delay[1] +: 64];
  assign snap_samples = upper_delay[1] ? word[63:32] : word[31:0];

endmodule
