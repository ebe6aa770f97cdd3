// Register map, interrupt status and memory windows behind the SPI slave.
module regfile
  import bowsprit_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // bus from spi_slave
  input  logic         bus_read,
  input  logic         bus_write,
  input  logic [2:0]   bus_space,
  input  logic [11:0]  bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic [31:0]  bus_rdata,
  output logic         irq,

  // search control
  output logic         search_start,
  output logic         search_abort,
  output logic [10:0]  cfg_search_l,
  output logic [13:0]  cfg_code_period,
  output logic [12:0]  cfg_phase_offset,
  output logic [31:0]  cfg_slice0_freq,
  output logic [31:0]  cfg_slice1_freq,
  output logic [7:0]   cfg_dwells,
  output logic [5:0]   cfg_power_shift,
  output logic [15:0]  cfg_code_aid,
  output logic         cfg_capture_timed,
  output logic [31:0]  cfg_capture_at,
  output logic [31:0]  cfg_dwell_spacing,
  input  logic         search_busy,
  input  logic         capturing,
  input  logic [7:0]   cur_dwell,
  input  logic         saturated,
  input  logic         ev_search_done,
  input  logic         ev_search_aborted,
  input  logic         ev_start_rejected,
  input  logic         ev_capture_done,
  input  logic         ev_capture_late,

  // published list
  input  logic         list_ok,
  input  logic [31:0]  list_c1,
  input  logic [10:0]  list_l,
  input  logic [13:0]  list_p,
  input  logic [7:0]   list_valid,
  input  logic [127:0] list_value_flat,
  input  logic [103:0] list_hyp_flat,

  // tracking
  output logic [10:0]  cfg_track_l,
  output logic [4:0]   cfg_fll_shift,
  output logic [4:0]   cfg_dll_shift,
  output logic [31:0]  cfg_lock_thresh,
  output logic [3:0]   ch_seed,
  output logic [3:0]   ch_stop,
  output logic [11:0]  ch_entry_flat,
  output logic [127:0] ch_start_flat,
  input  logic [3:0]   ch_running,
  input  logic [3:0]   ch_armed,
  input  logic [3:0]   ch_in_lock,
  input  logic [11:0]  ch_miss_count_flat,
  input  logic [11:0]  ch_list_entry_flat,
  input  logic [127:0] ch_dumps_flat,
  input  logic [127:0] ch_freq_flat,
  input  logic [127:0] ch_rate_flat,
  input  logic [51:0]  ch_code_flat,
  input  logic [127:0] ch_prompt_flat,
  input  logic [127:0] ch_ppow_flat,
  input  logic [127:0] ch_epow_flat,
  input  logic [127:0] ch_lpow_flat,
  input  logic [3:0]   ev_lost_lock,
  input  logic [3:0]   ev_seed_late,
  input  logic [3:0]   ev_seed_rejected,

  // front end
  output logic         fe_on,
  output logic         fe_reset_req,
  input  logic         fe_reset_ack,   // sample_clk domain
  output logic         fe_reset_active,
  output logic         agc_enable,
  output logic [4:0]   agc_manual,
  output logic [11:0]  agc_low,
  output logic [11:0]  agc_high,
  input  logic [4:0]   agc_gray,       // sample_clk domain
  input  logic [31:0]  live_gray,      // sample_clk domain

  // memory BIST
  input  logic         bist_active,
  input  logic         ev_bist_done,

  // replica window
  output logic         code_host_req,
  output logic         code_host_we,
  output logic [7:0]   code_host_addr,
  output logic [31:0]  code_host_wdata,
  input  logic         code_host_ack,
  input  logic [31:0]  code_host_rdata,

  // accumulation window
  output logic         acc_rd_req,
  output logic [11:0]  acc_rd_addr,
  input  logic         acc_rd_ack,
  input  logic [31:0]  acc_rd_data
);

  // CROSSINGS FROM SAMPLE_CLK
  logic fe_reset_ack_sync;
  logic [4:0] agc_gray_sync;
  logic [31:0] live_gray_sync;

  sync_2ff u_sync_fe_ack (.clk(clk), .rst_n(rst_n), .d(fe_reset_ack), .q(fe_reset_ack_sync));

  for (genvar b = 0; b < 5; b++) begin : g_sync_gain
    sync_2ff u_sync (.clk(clk), .rst_n(rst_n), .d(agc_gray[b]), .q(agc_gray_sync[b]));
  end

  for (genvar b = 0; b < 32; b++) begin : g_sync_live
    sync_2ff u_sync (.clk(clk), .rst_n(rst_n), .d(live_gray[b]), .q(live_gray_sync[b]));
  end

  function automatic logic [31:0] gray_to_binary(input logic [31:0] gray);
    logic [31:0] binary;
    binary = gray;
    for (int step = 1; step < 32; step = step * 2) begin
      binary = binary ^ (binary >> step);
    end
    return binary;
  endfunction

  // LIVE COUNT
  // The count steps by one every 16 sample_clk cycles, so exactly one Gray bit moves at a
  // time and any synchronized word is the old or the new count.
  logic [31:0] live_count;

  assign live_count = gray_to_binary(live_gray_sync);

  // AGC GAIN
  // In AGC mode the gain steps by one at a window end, which moves one Gray bit. The other
  // changes (manual value, enable, front-end reset) jump, and the bits may then resolve in
  // different cycles. The word is therefore taken only when two successive synchronized
  // words agree. trx_agc changes at most once every four clk cycles and its bits arrive
  // within one clk period of each other, so a torn word never lasts longer than one cycle
  // and the final word is always taken.
  logic [4:0] agc_gray_previous;
  logic [4:0] agc_gain;
  logic [4:0] gain_binary;

  assign gain_binary = agc_gray_previous ^ (agc_gray_previous >> 1) ^ (agc_gray_previous >> 2)
                     ^ (agc_gray_previous >> 3) ^ (agc_gray_previous >> 4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      agc_gray_previous <= 5'd0;
      agc_gain <= 5'd16;
    end else begin
      agc_gray_previous <= agc_gray_sync;
      if (agc_gray_sync == agc_gray_previous) begin
        agc_gain <= gain_binary ^ 5'd16;   // bit 4 arrives inverted
      end
    end
  end

  // WRITE DECODE
  logic register_write;
  logic [31:0] write_data;

  assign register_write = bus_write && (bus_space == SPACE_REGISTERS);
  assign write_data = bus_wdata;

  function automatic logic hit(input logic [11:0] address, input logic [11:0] target);
    return address == target;
  endfunction

  // CONTROL REGISTERS
  logic [31:0] irq_status;
  logic [31:0] irq_mask;
  logic mem_lost;
  logic [7:0] search_l_field;
  logic [8:0] code_period_field;
  logic [7:0] dwells_field;
  logic code_write_rejected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_mask <= 32'd0;
      fe_on <= 1'b0;
      search_l_field <= 8'd128;
      code_period_field <= 9'd256;
      cfg_phase_offset <= 13'd0;
      cfg_slice0_freq <= 32'd0;
      cfg_slice1_freq <= 32'd0;
      dwells_field <= 8'd1;
      cfg_power_shift <= 6'd0;
      cfg_code_aid <= 16'd0;
      cfg_track_l <= 11'd1024;
      cfg_fll_shift <= 5'd10;
      cfg_dll_shift <= 5'd10;
      cfg_lock_thresh <= 32'd0;
      agc_manual <= 5'd16;
      agc_enable <= 1'b0;
      agc_low <= 12'd400;
      agc_high <= 12'd700;
      cfg_capture_timed <= 1'b0;
      cfg_capture_at <= 32'd0;
      cfg_dwell_spacing <= 32'd0;
    end else if (register_write) begin
      if (hit(bus_addr, REG_IRQ_MASK)) irq_mask <= write_data & IRQ_IMPLEMENTED;
      if (hit(bus_addr, REG_FE_CTRL)) fe_on <= write_data[0];
      if (hit(bus_addr, REG_SEARCH_L)) search_l_field <= write_data[10:3];
      if (hit(bus_addr, REG_CODE_PERIOD)) code_period_field <= write_data[13:5];
      if (hit(bus_addr, REG_PHASE_OFFSET)) cfg_phase_offset <= write_data[12:0];
      if (hit(bus_addr, REG_SLICE0_FREQ)) cfg_slice0_freq <= write_data;
      if (hit(bus_addr, REG_SLICE1_FREQ)) cfg_slice1_freq <= write_data;
      if (hit(bus_addr, REG_DWELLS)) dwells_field <= write_data[7:0];
      if (hit(bus_addr, REG_POWER_SHIFT)) cfg_power_shift <= write_data[5:0];
      if (hit(bus_addr, REG_CODE_AID)) cfg_code_aid <= write_data[15:0];
      if (hit(bus_addr, REG_TRACK_L)) cfg_track_l <= write_data[10:0];
      if (hit(bus_addr, REG_LOOP_GAINS)) begin
        cfg_fll_shift <= write_data[4:0];
        cfg_dll_shift <= write_data[12:8];
      end
      if (hit(bus_addr, REG_LOCK_THRESH)) cfg_lock_thresh <= write_data;
      if (hit(bus_addr, REG_AGC_CTRL)) begin
        agc_manual <= write_data[4:0];
        agc_enable <= write_data[8];
      end
      if (hit(bus_addr, REG_AGC_LIMITS)) begin
        agc_low <= write_data[11:0];
        agc_high <= write_data[27:16];
      end
      if (hit(bus_addr, REG_CAPTURE_MODE)) cfg_capture_timed <= write_data[0];
      if (hit(bus_addr, REG_CAPTURE_AT)) cfg_capture_at <= write_data;
      if (hit(bus_addr, REG_DWELL_SPACING)) cfg_dwell_spacing <= write_data;
    end
  end

  assign cfg_search_l = {search_l_field, 3'd0};
  assign cfg_code_period = {code_period_field, 5'd0};
  assign cfg_dwells = dwells_field;

  // COMMAND PULSES
  logic ctrl_write;

  assign ctrl_write = register_write && hit(bus_addr, REG_CTRL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_start <= 1'b0;
      search_abort <= 1'b0;
      ch_seed <= 4'd0;
      ch_stop <= 4'd0;
      ch_entry_flat <= 12'd0;
    end else begin
      search_start <= ctrl_write && write_data[0];
      search_abort <= ctrl_write && write_data[1];
      for (int c = 0; c < 4; c++) begin
        ch_seed[c] <= register_write && hit(bus_addr, 12'h040 + 12'(16 * c)) && write_data[0];
        ch_stop[c] <= register_write && hit(bus_addr, 12'h040 + 12'(16 * c)) && write_data[1];
        if (register_write && hit(bus_addr, 12'h040 + 12'(16 * c)) && (write_data[0] || write_data[1])) begin
          ch_entry_flat[3*c +: 3] <= write_data[6:4];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ch_start_flat <= 128'd0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (register_write && hit(bus_addr, 12'h041 + 12'(16 * c))) begin
          ch_start_flat[32*c +: 32] <= write_data;
        end
      end
    end
  end

  // FRONT-END RESET HANDSHAKE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_reset_req <= 1'b0;
    end else if (fe_reset_ack_sync) begin
      fe_reset_req <= 1'b0;
    end else if (ctrl_write && write_data[2] && !fe_reset_active) begin
      fe_reset_req <= 1'b1;
    end
  end

  assign fe_reset_active = fe_reset_req | fe_reset_ack_sync;

  // INTERRUPTS
  // An event in the cycle of a clearing write keeps its bit.
  logic [31:0] events;
  logic [31:0] clear_bits;

  always_comb begin
    events = 32'd0;
    events[IRQ_SEARCH_DONE] = ev_search_done;
    events[IRQ_SEARCH_ABORTED] = ev_search_aborted;
    events[IRQ_START_REJECTED] = ev_start_rejected;
    events[IRQ_CODE_WRITE_REJECTED] = code_write_rejected;
    events[IRQ_BIST_DONE] = ev_bist_done;
    events[IRQ_CAPTURE_DONE] = ev_capture_done;
    events[IRQ_CAPTURE_LATE] = ev_capture_late;
    events[IRQ_CH_LOST_LOCK +: 4] = ev_lost_lock;
    events[IRQ_SEED_LATE +: 4] = ev_seed_late;
    events[IRQ_SEED_REJECTED +: 4] = ev_seed_rejected;
  end

  assign clear_bits = (register_write && hit(bus_addr, REG_IRQ_STATUS)) ? write_data : 32'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 32'd0;
      irq <= 1'b0;
      mem_lost <= 1'b0;
    end else begin
      irq_status <= ((irq_status & ~clear_bits) | events) & IRQ_IMPLEMENTED;
      irq <= |(irq_status & irq_mask);
      if (ev_bist_done) begin
        mem_lost <= 1'b1;
      end else if (ctrl_write && write_data[3]) begin
        mem_lost <= 1'b0;
      end
    end
  end

  // REGISTER READ
  logic [31:0] register_value;
  logic [31:0] status_value;

  assign status_value = {8'd0, cur_dwell, ch_running, ch_in_lock, 1'b0, capturing, mem_lost,
                         bist_active, fe_reset_active, saturated, list_ok, search_busy};

  // One flat table over the register numbers 0 to 127 gave the smallest read mux.
  logic [31:0] words [128];   // by register number

  always_comb begin
    for (int a = 0; a < 128; a++) begin
      words[a] = 32'd0;
    end
    for (int c = 0; c < 4; c++) begin
      words[64 + 16*c + 1] = ch_start_flat[32*c +: 32];
      words[64 + 16*c + 2] = {16'd0, 5'd0, ch_list_entry_flat[3*c +: 3], 1'b0,
                              ch_miss_count_flat[3*c +: 3], 1'b0, ch_armed[c], ch_in_lock[c],
                              ch_running[c]};
      words[64 + 16*c + 3] = ch_dumps_flat[32*c +: 32];
      words[64 + 16*c + 4] = ch_freq_flat[32*c +: 32];
      words[64 + 16*c + 5] = ch_rate_flat[32*c +: 32];
      words[64 + 16*c + 6] = {19'd0, ch_code_flat[13*c +: 13]};
      words[64 + 16*c + 7] = ch_prompt_flat[32*c +: 32];
      words[64 + 16*c + 8] = ch_ppow_flat[32*c +: 32];
      words[64 + 16*c + 9] = ch_epow_flat[32*c +: 32];
      words[64 + 16*c + 10] = ch_lpow_flat[32*c +: 32];
    end
    for (int e = 0; e < 8; e++) begin
      words[32 + e] = {16'd0, list_value_flat[16*e +: 16]};
      words[40 + e] = {list_valid[e], 18'd0, list_hyp_flat[13*e +: 13]};
    end
    words[REG_CHIP_ID[6:0]] = CHIP_ID;
    words[REG_STATUS[6:0]] = status_value;
    words[REG_IRQ_STATUS[6:0]] = irq_status;
    words[REG_IRQ_MASK[6:0]] = irq_mask;
    words[REG_FE_CTRL[6:0]] = {31'd0, fe_on};
    words[REG_LIVE_COUNT[6:0]] = live_count;
    words[REG_SEARCH_L[6:0]] = {21'd0, search_l_field, 3'd0};
    words[REG_CODE_PERIOD[6:0]] = {18'd0, code_period_field, 5'd0};
    words[REG_PHASE_OFFSET[6:0]] = {19'd0, cfg_phase_offset};
    words[REG_SLICE0_FREQ[6:0]] = cfg_slice0_freq;
    words[REG_SLICE1_FREQ[6:0]] = cfg_slice1_freq;
    words[REG_DWELLS[6:0]] = {24'd0, dwells_field};
    words[REG_POWER_SHIFT[6:0]] = {26'd0, cfg_power_shift};
    words[REG_CODE_AID[6:0]] = {16'd0, cfg_code_aid};
    words[REG_LIST_C1[6:0]] = list_c1;
    words[REG_LIST_SETTINGS[6:0]] = {2'd0, list_p[13:5], 10'd0, list_l[10:3], 3'd0};
    words[REG_TRACK_L[6:0]] = {21'd0, cfg_track_l};
    words[REG_LOOP_GAINS[6:0]] = {19'd0, cfg_dll_shift, 3'd0, cfg_fll_shift};
    words[REG_LOCK_THRESH[6:0]] = cfg_lock_thresh;
    words[REG_AGC_CTRL[6:0]] = {23'd0, agc_enable, 3'd0, agc_manual};
    words[REG_AGC_LIMITS[6:0]] = {4'd0, agc_high, 4'd0, agc_low};
    words[REG_AGC_GAIN[6:0]] = {27'd0, agc_gain};
    words[REG_CAPTURE_MODE[6:0]] = {31'd0, cfg_capture_timed};
    words[REG_CAPTURE_AT[6:0]] = cfg_capture_at;
    words[REG_DWELL_SPACING[6:0]] = cfg_dwell_spacing;
  end

  assign register_value = (bus_addr[11:7] == 5'd0) ? words[bus_addr[6:0]] : 32'd0;

  // MEMORY WINDOWS
  // The SPI slave holds bus_wdata until the next word is complete, and a read's bus_addr
  // until the next word is fetched, at least 32 SPI bits later. A window access is served
  // within 16 cycles, so neither is copied. A write moves bus_addr in the next cycle, so
  // the replica address is kept.
  assign code_host_wdata = bus_wdata;
  assign acc_rd_addr = bus_addr;

  // An access pending when the BIST starts is given up and reads 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_rdata <= 32'd0;
      code_host_req <= 1'b0;
      code_host_we <= 1'b0;
      code_host_addr <= 8'd0;
      acc_rd_req <= 1'b0;
      code_write_rejected <= 1'b0;
    end else begin
      code_write_rejected <= 1'b0;

      if (bus_read) begin
        case (bus_space)
          SPACE_REGISTERS: begin
            bus_rdata <= register_value;
          end
          SPACE_REPLICA: begin
            if (bist_active) begin
              bus_rdata <= 32'd0;
            end else begin
              code_host_req <= 1'b1;
              code_host_we <= 1'b0;
              code_host_addr <= bus_addr[7:0];
            end
          end
          SPACE_ACCUMULATION: begin
            if (bist_active) begin
              bus_rdata <= 32'd0;
            end else begin
              acc_rd_req <= 1'b1;
            end
          end
          default: begin
            bus_rdata <= 32'd0;
          end
        endcase
      end

      if (bus_write && bus_space == SPACE_REPLICA && !bist_active) begin
        if (search_busy) begin
          code_write_rejected <= 1'b1;
        end else begin
          code_host_req <= 1'b1;
          code_host_we <= 1'b1;
          code_host_addr <= bus_addr[7:0];
        end
      end

      if (code_host_req && (code_host_ack || bist_active)) begin
        code_host_req <= 1'b0;
        if (!code_host_we) begin
          bus_rdata <= bist_active ? 32'd0 : code_host_rdata;
        end
      end

      if (acc_rd_req && (acc_rd_ack || bist_active)) begin
        acc_rd_req <= 1'b0;
        bus_rdata <= bist_active ? 32'd0 : acc_rd_data;
      end
    end
  end

endmodule
