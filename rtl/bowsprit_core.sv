// Core of Bowsprit-ACQ: units, memories, clock gates and resets.
module bowsprit_core #(
  parameter int NUM_PHASES = 24
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sample_clk,
  input  logic [3:0] trx_i,
  input  logic [3:0] trx_q,
  output logic [4:0] trx_agc,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq,
  input  logic       tck,
  input  logic       tms,
  input  logic       tdi,
  input  logic       trst_n,
  output logic       tdo,
  output logic       tdo_en,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  // SCAN
  // The chains are stitched after synthesis.
  assign scan_out = 4'd0;

  // SCAN SHIFT
  // High while the chains shift; the memory wrappers hold their enables off.
  logic shift_hold;
  assign shift_hold = test_mode & scan_en;

  // RESETS
  logic clk_rst_n;
  logic sample_rst_n;

  reset_sync u_reset_sync_clk (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .rst_sync_n(clk_rst_n));
  reset_sync u_reset_sync_sample (.clk(sample_clk), .rst_n(rst_n), .test_mode(test_mode), .rst_sync_n(sample_rst_n));

  // CLOCKS
  logic frontend_clk;
  logic search_clk;
  logic code_clk;
  logic loop_clk;
  logic mbist_clk;
  logic [3:0] channel_clk;
  logic frontend_gate_enable;
  logic search_gate_enable;
  logic code_gate_enable;
  logic loop_gate_enable;
  logic mbist_gate_enable;
  logic [3:0] channel_gate_enable;

  clock_gate u_gate_frontend (.clk(sample_clk), .enable(frontend_gate_enable), .test_enable(scan_en), .gated_clk(frontend_clk));
  clock_gate u_gate_search (.clk(clk), .enable(search_gate_enable), .test_enable(scan_en), .gated_clk(search_clk));
  clock_gate u_gate_code (.clk(clk), .enable(code_gate_enable), .test_enable(scan_en), .gated_clk(code_clk));
  clock_gate u_gate_loop (.clk(clk), .enable(loop_gate_enable), .test_enable(scan_en), .gated_clk(loop_clk));
  clock_gate u_gate_mbist (.clk(clk), .enable(mbist_gate_enable), .test_enable(scan_en), .gated_clk(mbist_clk));

  for (genvar c = 0; c < 4; c++) begin : g_gate_channel
    clock_gate u_gate_channel (.clk(clk), .enable(channel_gate_enable[c]), .test_enable(scan_en), .gated_clk(channel_clk[c]));
  end

  // HOST REQUEST PULSES
  // Each pulse into a gated unit is held back one cycle by an always-on flop while the
  // gate opens on the undelayed pulse.
  logic search_start_request;
  logic search_abort_request;
  logic [3:0] ch_seed_request;
  logic [3:0] ch_stop_request;
  logic search_start;
  logic search_abort;
  logic [3:0] ch_seed;
  logic [3:0] ch_stop;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      search_start <= 1'b0;
      search_abort <= 1'b0;
      ch_seed <= 4'd0;
      ch_stop <= 4'd0;
    end else begin
      search_start <= search_start_request;
      search_abort <= search_abort_request;
      ch_seed <= ch_seed_request;
      ch_stop <= ch_stop_request;
    end
  end

  // SHARED SIGNALS
  logic bist_active;
  logic fe_reset_active;
  logic search_busy;
  logic track_active;
  logic loop_busy;
  logic fe_on;

  logic smp_valid;
  logic [3:0] smp_i;
  logic [3:0] smp_q;
  logic [31:0] smp_count;

  // FRONT END
  logic fe_reset_req;
  logic fe_reset_ack;
  logic fe_clear;
  logic agc_enable;
  logic [4:0] agc_manual;
  logic [11:0] agc_low;
  logic [11:0] agc_high;
  logic [4:0] agc_gray;
  logic [31:0] live_gray;
  logic fifo_pending;
  logic fe_enable;
  logic push;
  logic [31:0] push_count;
  logic [3:0] push_i;
  logic [3:0] push_q;

  // The front-end enable crosses into sample_clk, so it leaves a flop and never a gate
  // that could glitch.
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      fe_enable <= 1'b0;
    end else begin
      fe_enable <= search_busy | track_active | fe_on;
    end
  end

  frontend u_frontend (
    .sample_clk(sample_clk),
    .gated_clk(frontend_clk),
    .rst_n(sample_rst_n),
    .trx_i(trx_i),
    .trx_q(trx_q),
    .trx_agc(trx_agc),
    .fe_enable(fe_enable),
    .gate_enable(frontend_gate_enable),
    .fe_reset_req(fe_reset_req),
    .fe_reset_ack(fe_reset_ack),
    .fe_clear(fe_clear),
    .agc_enable(agc_enable),
    .agc_manual(agc_manual),
    .agc_low(agc_low),
    .agc_high(agc_high),
    .agc_gray(agc_gray),
    .live_gray(live_gray),
    .push(push),
    .push_count(push_count),
    .push_i(push_i),
    .push_q(push_q)
  );

  sample_fifo u_sample_fifo (
    .write_clk(frontend_clk),
    .write_rst_n(sample_rst_n),
    .write_clear(fe_clear),
    .push(push),
    .push_count(push_count),
    .push_i(push_i),
    .push_q(push_q),
    .read_clk(code_clk),
    .monitor_clk(clk),
    .read_rst_n(clk_rst_n),
    .read_clear(fe_reset_active),
    .smp_valid(smp_valid),
    .smp_count(smp_count),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .read_pending(fifo_pending)
  );

  // HOST INTERFACE
  logic bus_read;
  logic bus_write;
  logic [2:0] bus_space;
  logic [11:0] bus_addr;
  logic [31:0] bus_wdata;
  logic [31:0] bus_rdata;

  spi_slave u_spi_slave (
    .clk(clk),
    .rst_n(clk_rst_n),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .bus_read(bus_read),
    .bus_write(bus_write),
    .bus_space(bus_space),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_rdata(bus_rdata),
    .bist_active(bist_active),
    .search_busy(search_busy)
  );

  // search settings
  logic [10:0] cfg_search_l;
  logic [13:0] cfg_code_period;
  logic [12:0] cfg_phase_offset;
  logic [31:0] cfg_slice0_freq;
  logic [31:0] cfg_slice1_freq;
  logic [7:0] cfg_dwells;
  logic [5:0] cfg_power_shift;
  logic [15:0] cfg_code_aid;
  logic cfg_capture_timed;
  logic [31:0] cfg_capture_at;
  logic [31:0] cfg_dwell_spacing;
  logic [10:0] cfg_track_l;
  logic [4:0] cfg_fll_shift;
  logic [4:0] cfg_dll_shift;
  logic [31:0] cfg_lock_thresh;

  // search status
  logic capturing;
  logic [7:0] cur_dwell;
  logic saturated;
  logic ev_search_done;
  logic ev_search_aborted;
  logic ev_start_rejected;
  logic ev_capture_done;
  logic ev_capture_late;

  // published list
  logic list_ok;
  logic [31:0] list_c1;
  logic [10:0] list_l;
  logic [13:0] list_p;
  logic [12:0] list_offset;
  logic [31:0] list_f0;
  logic [31:0] list_f1;
  logic [31:0] list_bin_step;
  logic [7:0] list_valid;
  logic [127:0] list_value_flat;
  logic [103:0] list_hyp_flat;

  // tracking status
  logic [11:0] ch_entry_flat;
  logic [127:0] ch_start_flat;
  logic [3:0] ch_running;
  logic [3:0] ch_armed;
  logic [3:0] ch_active;
  logic [3:0] ch_in_lock;
  logic [11:0] ch_miss_count_flat;
  logic [11:0] ch_list_entry_flat;
  logic [127:0] ch_dumps_flat;
  logic [127:0] ch_freq_flat;
  logic [127:0] ch_rate_flat;
  logic [51:0] ch_code_flat;
  logic [127:0] ch_prompt_flat;
  logic [127:0] ch_ppow_flat;
  logic [127:0] ch_epow_flat;
  logic [127:0] ch_lpow_flat;
  logic [3:0] ev_lost_lock;
  logic [3:0] ev_seed_late;
  logic [3:0] ev_seed_rejected;

  // windows
  logic code_host_req;
  logic code_host_we;
  logic [7:0] code_host_addr;
  logic [31:0] code_host_wdata;
  logic code_host_ack;
  logic [31:0] code_host_rdata;
  logic acc_rd_req;
  logic [11:0] acc_rd_addr;
  logic acc_rd_ack;
  logic [31:0] acc_rd_data;

  logic ev_bist_done;

  regfile u_regfile (
    .clk(clk),
    .rst_n(clk_rst_n),
    .bus_read(bus_read),
    .bus_write(bus_write),
    .bus_space(bus_space),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_rdata(bus_rdata),
    .irq(irq),
    .search_start(search_start_request),
    .search_abort(search_abort_request),
    .cfg_search_l(cfg_search_l),
    .cfg_code_period(cfg_code_period),
    .cfg_phase_offset(cfg_phase_offset),
    .cfg_slice0_freq(cfg_slice0_freq),
    .cfg_slice1_freq(cfg_slice1_freq),
    .cfg_dwells(cfg_dwells),
    .cfg_power_shift(cfg_power_shift),
    .cfg_code_aid(cfg_code_aid),
    .cfg_capture_timed(cfg_capture_timed),
    .cfg_capture_at(cfg_capture_at),
    .cfg_dwell_spacing(cfg_dwell_spacing),
    .search_busy(search_busy),
    .capturing(capturing),
    .cur_dwell(cur_dwell),
    .saturated(saturated),
    .ev_search_done(ev_search_done),
    .ev_search_aborted(ev_search_aborted),
    .ev_start_rejected(ev_start_rejected),
    .ev_capture_done(ev_capture_done),
    .ev_capture_late(ev_capture_late),
    .list_ok(list_ok),
    .list_c1(list_c1),
    .list_l(list_l),
    .list_p(list_p),
    .list_valid(list_valid),
    .list_value_flat(list_value_flat),
    .list_hyp_flat(list_hyp_flat),
    .cfg_track_l(cfg_track_l),
    .cfg_fll_shift(cfg_fll_shift),
    .cfg_dll_shift(cfg_dll_shift),
    .cfg_lock_thresh(cfg_lock_thresh),
    .ch_seed(ch_seed_request),
    .ch_stop(ch_stop_request),
    .ch_entry_flat(ch_entry_flat),
    .ch_start_flat(ch_start_flat),
    .ch_running(ch_running),
    .ch_armed(ch_armed),
    .ch_in_lock(ch_in_lock),
    .ch_miss_count_flat(ch_miss_count_flat),
    .ch_list_entry_flat(ch_list_entry_flat),
    .ch_dumps_flat(ch_dumps_flat),
    .ch_freq_flat(ch_freq_flat),
    .ch_rate_flat(ch_rate_flat),
    .ch_code_flat(ch_code_flat),
    .ch_prompt_flat(ch_prompt_flat),
    .ch_ppow_flat(ch_ppow_flat),
    .ch_epow_flat(ch_epow_flat),
    .ch_lpow_flat(ch_lpow_flat),
    .ev_lost_lock(ev_lost_lock),
    .ev_seed_late(ev_seed_late),
    .ev_seed_rejected(ev_seed_rejected),
    .fe_on(fe_on),
    .fe_reset_req(fe_reset_req),
    .fe_reset_ack(fe_reset_ack),
    .fe_reset_active(fe_reset_active),
    .agc_enable(agc_enable),
    .agc_manual(agc_manual),
    .agc_low(agc_low),
    .agc_high(agc_high),
    .agc_gray(agc_gray),
    .live_gray(live_gray),
    .bist_active(bist_active),
    .ev_bist_done(ev_bist_done),
    .code_host_req(code_host_req),
    .code_host_we(code_host_we),
    .code_host_addr(code_host_addr),
    .code_host_wdata(code_host_wdata),
    .code_host_ack(code_host_ack),
    .code_host_rdata(code_host_rdata),
    .acc_rd_req(acc_rd_req),
    .acc_rd_addr(acc_rd_addr),
    .acc_rd_ack(acc_rd_ack),
    .acc_rd_data(acc_rd_data)
  );

  // TEST ACCESS AND MEMORY BIST
  logic bist_start_req;
  logic bist_start_ack;
  logic bist_done;
  logic [10:0] bist_fail;
  logic [10:0] bist_en;
  logic [10:0] bist_men;
  logic bist_wen;
  logic bist_ren;
  logic [8:0] bist_addr;
  logic bist_data;
  logic [255:0] snap_dout_flat;
  logic [31:0] code_dout;
  logic [31:0] part0_dout;
  logic [31:0] part1_dout;
  logic [255:0] acc_dout_flat;

  jtag_tap u_jtag_tap (
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .bist_start_req(bist_start_req),
    .bist_start_ack(bist_start_ack),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  mbist u_mbist (
    .clk(clk),
    .march_clk(mbist_clk),
    .rst_n(clk_rst_n),
    .start_req(bist_start_req),
    .start_ack(bist_start_ack),
    .done(bist_done),
    .fail(bist_fail),
    .bist_active(bist_active),
    .ev_bist_done(ev_bist_done),
    .gate_enable(mbist_gate_enable),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .snap_dout_flat(snap_dout_flat),
    .code_dout(code_dout),
    .part_dout_flat({part1_dout, part0_dout}),
    .acc_dout_flat(acc_dout_flat)
  );

  // SEARCH CONTROL
  logic sat_event;
  logic list_clear;
  logic list_publish;
  logic job_start;
  logic job_half;
  logic job_slice;
  logic [8:0] job_base;
  logic [5:0] job_phases;
  logic job_first;
  logic job_last;
  logic [5:0] set_power_shift;
  logic job_busy;
  logic job_done;
  logic [31:0] set_slice0_freq;
  logic [31:0] set_slice1_freq;
  logic search_clear;
  logic capture_req;
  logic capture_timed;
  logic [31:0] capture_target;
  logic [11:0] capture_words;
  logic capture_first;
  logic [31:0] capture_count;
  logic capture_done;
  logic capture_late;
  logic capture_busy;
  logic stream_read;
  logic [10:0] stream_addr;
  logic stream_upper;
  logic [6:0] stream_ctrl;
  logic feed_prepare;
  logic [12:0] feed_start;
  logic [13:0] feed_period;
  logic feed_ready;
  logic feed_idle;
  logic drain_done;

  search_ctrl #(
    .NUM_PHASES(NUM_PHASES)
  ) u_search_ctrl (
    .clk(search_clk),
    .rst_n(clk_rst_n),
    .search_start(search_start),
    .search_abort(search_abort),
    .bist_active(bist_active),
    .cfg_search_l(cfg_search_l),
    .cfg_code_period(cfg_code_period),
    .cfg_phase_offset(cfg_phase_offset),
    .cfg_slice0_freq(cfg_slice0_freq),
    .cfg_slice1_freq(cfg_slice1_freq),
    .cfg_dwells(cfg_dwells),
    .cfg_power_shift(cfg_power_shift),
    .cfg_code_aid(cfg_code_aid),
    .cfg_capture_timed(cfg_capture_timed),
    .cfg_capture_at(cfg_capture_at),
    .cfg_dwell_spacing(cfg_dwell_spacing),
    .sat_event(sat_event),
    .search_busy(search_busy),
    .capturing(capturing),
    .cur_dwell(cur_dwell),
    .ev_search_done(ev_search_done),
    .ev_search_aborted(ev_search_aborted),
    .ev_start_rejected(ev_start_rejected),
    .ev_capture_done(ev_capture_done),
    .ev_capture_late(ev_capture_late),
    .saturated(saturated),
    .list_c1(list_c1),
    .list_l(list_l),
    .list_p(list_p),
    .list_offset(list_offset),
    .list_f0(list_f0),
    .list_f1(list_f1),
    .list_bin_step(list_bin_step),
    .list_ok(list_ok),
    .list_clear(list_clear),
    .list_publish(list_publish),
    .job_start(job_start),
    .job_half(job_half),
    .job_slice(job_slice),
    .job_base(job_base),
    .job_phases(job_phases),
    .job_first(job_first),
    .job_last(job_last),
    .set_power_shift(set_power_shift),
    .job_busy(job_busy),
    .job_done(job_done),
    .set_slice0_freq(set_slice0_freq),
    .set_slice1_freq(set_slice1_freq),
    .search_clear(search_clear),
    .capture_req(capture_req),
    .capture_timed(capture_timed),
    .capture_target(capture_target),
    .capture_words(capture_words),
    .capture_first(capture_first),
    .capture_count(capture_count),
    .capture_done(capture_done),
    .capture_late(capture_late),
    .capture_busy(capture_busy),
    .stream_read(stream_read),
    .stream_addr(stream_addr),
    .stream_upper(stream_upper),
    .stream_ctrl(stream_ctrl),
    .feed_prepare(feed_prepare),
    .feed_start(feed_start),
    .feed_period(feed_period),
    .feed_ready(feed_ready),
    .feed_idle(feed_idle),
    .drain_done(drain_done)
  );

  // SNAPSHOT
  logic [6:0] snap_ctrl;
  logic [31:0] snap_samples;
  logic [3:0] snap_men;
  logic [3:0] snap_wen;
  logic [3:0] snap_ren;
  logic [8:0] snap_addr;
  logic [63:0] snap_din;

  snapshot_store u_snapshot_store (
    .clk(search_clk),
    .rst_n(clk_rst_n),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_count(smp_count),
    .fe_reset_active(fe_reset_active),
    .search_clear(search_clear),
    .capture_req(capture_req),
    .capture_timed(capture_timed),
    .capture_target(capture_target),
    .capture_words(capture_words),
    .capture_busy(capture_busy),
    .capture_first(capture_first),
    .capture_count(capture_count),
    .capture_done(capture_done),
    .capture_late(capture_late),
    .stream_read(stream_read),
    .stream_addr(stream_addr),
    .stream_upper(stream_upper),
    .stream_ctrl(stream_ctrl),
    .snap_ctrl(snap_ctrl),
    .snap_samples(snap_samples),
    .snap_men(snap_men),
    .snap_wen(snap_wen),
    .snap_ren(snap_ren),
    .snap_addr(snap_addr),
    .snap_din(snap_din),
    .snap_dout_flat(snap_dout_flat)
  );

  // REPLICA
  logic code_men;
  logic code_wen;
  logic code_ren;
  logic [7:0] code_addr;
  logic [31:0] code_din;
  logic [3:0] code_ch_req;
  logic [31:0] code_ch_addr_flat;
  logic [3:0] code_ch_ack;
  logic [31:0] code_rdata;
  logic window_shift;
  logic window_load;
  logic [3:0] window_nibble;
  logic [39:0] window_preload;
  logic [1:0] window_offset;
  logic code_busy;

  code_store #(
    .NUM_PHASES(NUM_PHASES)
  ) u_code_store (
    .clk(code_clk),
    .rst_n(clk_rst_n),
    .code_men(code_men),
    .code_wen(code_wen),
    .code_ren(code_ren),
    .code_addr(code_addr),
    .code_din(code_din),
    .code_dout(code_dout),
    .code_host_req(code_host_req),
    .code_host_we(code_host_we),
    .code_host_addr(code_host_addr),
    .code_host_wdata(code_host_wdata),
    .code_host_ack(code_host_ack),
    .code_host_rdata(code_host_rdata),
    .code_ch_req(code_ch_req),
    .code_ch_addr_flat(code_ch_addr_flat),
    .code_ch_ack(code_ch_ack),
    .code_rdata(code_rdata),
    .search_clear(search_clear),
    .feed_prepare(feed_prepare),
    .feed_start(feed_start),
    .feed_period(feed_period),
    .feed_ready(feed_ready),
    .feed_idle(feed_idle),
    .window_shift(window_shift),
    .window_load(window_load),
    .window_nibble(window_nibble),
    .window_preload(window_preload),
    .window_offset(window_offset),
    .busy(code_busy)
  );

  // CORRELATION
  logic [6:0] rot_ctrl;
  logic [19:0] rot_i_flat;
  logic [19:0] rot_q_flat;
  logic part_wr_en;
  logic part_wr_half;
  logic [8:0] part_wr_addr;
  logic [31:0] part_wr_data;
  logic correlator_busy;

  carrier_rotator u_carrier_rotator (
    .clk(search_clk),
    .rst_n(clk_rst_n),
    .search_clear(search_clear),
    .snap_ctrl(snap_ctrl),
    .snap_samples(snap_samples),
    .slice0_freq(set_slice0_freq),
    .slice1_freq(set_slice1_freq),
    .rot_ctrl(rot_ctrl),
    .rot_i_flat(rot_i_flat),
    .rot_q_flat(rot_q_flat)
  );

  correlator_array #(
    .NUM_PHASES(NUM_PHASES)
  ) u_correlator_array (
    .clk(search_clk),
    .rst_n(clk_rst_n),
    .search_clear(search_clear),
    .rot_ctrl(rot_ctrl),
    .rot_i_flat(rot_i_flat),
    .rot_q_flat(rot_q_flat),
    .window_nibble(window_nibble),
    .window_preload(window_preload),
    .window_offset(window_offset),
    .window_shift(window_shift),
    .window_load(window_load),
    .part_wr_en(part_wr_en),
    .part_wr_half(part_wr_half),
    .part_wr_addr(part_wr_addr),
    .part_wr_data(part_wr_data),
    .drain_done(drain_done),
    .busy(correlator_busy)
  );

  // PARTIALS AND FFT
  logic part_rd_en;
  logic part_rd_half;
  logic [8:0] part_rd_addr;
  logic [31:0] part_rd_data;
  logic part0_men;
  logic part0_wen;
  logic part0_ren;
  logic [8:0] part0_addr;
  logic [31:0] part0_din;
  logic part1_men;
  logic part1_wen;
  logic part1_ren;
  logic [8:0] part1_addr;
  logic [31:0] part1_din;

  partial_store u_partial_store (
    .clk(search_clk),
    .rst_n(clk_rst_n),
    .part_wr_en(part_wr_en),
    .part_wr_half(part_wr_half),
    .part_wr_addr(part_wr_addr),
    .part_wr_data(part_wr_data),
    .part_rd_en(part_rd_en),
    .part_rd_half(part_rd_half),
    .part_rd_addr(part_rd_addr),
    .part_rd_data(part_rd_data),
    .part0_men(part0_men),
    .part0_wen(part0_wen),
    .part0_ren(part0_ren),
    .part0_addr(part0_addr),
    .part0_din(part0_din),
    .part0_dout(part0_dout),
    .part1_men(part1_men),
    .part1_wen(part1_wen),
    .part1_ren(part1_ren),
    .part1_addr(part1_addr),
    .part1_din(part1_din),
    .part1_dout(part1_dout)
  );

  logic bin_valid;
  logic [3:0] bin_index;
  logic [5:0] bin_phase;
  logic bin_last;
  logic [20:0] bin_real;
  logic [20:0] bin_imag;

  fft16 u_fft16 (
    .clk(search_clk),
    .rst_n(clk_rst_n),
    .job_start(job_start),
    .job_half(job_half),
    .job_phases(job_phases),
    .part_rd_en(part_rd_en),
    .part_rd_half(part_rd_half),
    .part_rd_addr(part_rd_addr),
    .part_rd_data(part_rd_data),
    .bin_valid(bin_valid),
    .bin_index(bin_index),
    .bin_phase(bin_phase),
    .bin_last(bin_last),
    .bin_real(bin_real),
    .bin_imag(bin_imag)
  );

  // ACCUMULATION AND SORT
  logic [3:0] acc_men;
  logic [3:0] acc_wen;
  logic [3:0] acc_ren;
  logic [35:0] acc_addr_flat;
  logic [63:0] acc_din;
  logic sort_valid;
  logic [15:0] sort_value;
  logic [12:0] sort_hyp;

  power_accum u_power_accum (
    .clk(search_clk),
    .rst_n(clk_rst_n),
    .job_start(job_start),
    .job_slice(job_slice),
    .job_base(job_base),
    .job_first(job_first),
    .job_last(job_last),
    .cfg_power_shift(set_power_shift),
    .bin_valid(bin_valid),
    .bin_index(bin_index),
    .bin_phase(bin_phase),
    .bin_last(bin_last),
    .bin_real(bin_real),
    .bin_imag(bin_imag),
    .job_busy(job_busy),
    .job_done(job_done),
    .sat_event(sat_event),
    .acc_men(acc_men),
    .acc_wen(acc_wen),
    .acc_ren(acc_ren),
    .acc_addr_flat(acc_addr_flat),
    .acc_din(acc_din),
    .acc_dout_flat(acc_dout_flat),
    .acc_rd_req(acc_rd_req),
    .acc_rd_addr(acc_rd_addr),
    .acc_rd_ack(acc_rd_ack),
    .acc_rd_data(acc_rd_data),
    .sort_valid(sort_valid),
    .sort_value(sort_value),
    .sort_hyp(sort_hyp)
  );

  peak_sort u_peak_sort (
    .clk(search_clk),
    .rst_n(clk_rst_n),
    .list_clear(list_clear),
    .list_publish(list_publish),
    .sort_valid(sort_valid),
    .sort_value(sort_value),
    .sort_hyp(sort_hyp),
    .list_valid(list_valid),
    .list_value_flat(list_value_flat),
    .list_hyp_flat(list_hyp_flat)
  );

  // TRACKING
  logic [3:0] ch_dump_valid;
  logic [383:0] ch_dump_flat;
  logic [51:0] ch_dump_code_flat;
  logic [3:0] ch_dump_ack;
  logic [3:0] ch_arm;
  logic [3:0] ch_halt;
  logic [3:0] ch_update;
  logic [3:0] seed_load;
  logic [12:0] seed_index;
  logic track_sample_valid;
  logic [3:0] track_sample_i;
  logic [3:0] track_sample_q;
  logic [31:0] track_sample_count;
  logic [8:0] seed_words;
  logic [10:0] seed_length;
  logic [31:0] seed_start;

  track_loop u_track_loop (
    .clk(loop_clk),
    .rst_n(clk_rst_n),
    .bist_active(bist_active),
    .fe_reset_active(fe_reset_active),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_count(smp_count),
    .sample_valid(track_sample_valid),
    .sample_i(track_sample_i),
    .sample_q(track_sample_q),
    .sample_count(track_sample_count),
    .list_ok(list_ok),
    .list_valid(list_valid),
    .list_hyp_flat(list_hyp_flat),
    .list_c1(list_c1),
    .list_p(list_p),
    .list_offset(list_offset),
    .list_f0(list_f0),
    .list_f1(list_f1),
    .list_bin_step(list_bin_step),
    .cfg_track_l(cfg_track_l),
    .cfg_fll_shift(cfg_fll_shift),
    .cfg_dll_shift(cfg_dll_shift),
    .cfg_lock_thresh(cfg_lock_thresh),
    .cfg_code_aid(cfg_code_aid),
    .ch_seed(ch_seed),
    .ch_stop(ch_stop),
    .ch_entry_flat(ch_entry_flat),
    .ch_start_flat(ch_start_flat),
    .ch_running(ch_running),
    .ch_armed(ch_armed),
    .ch_active(ch_active),
    .ch_dump_valid(ch_dump_valid),
    .ch_dump_flat(ch_dump_flat),
    .ch_dump_code_flat(ch_dump_code_flat),
    .ch_dump_ack(ch_dump_ack),
    .ch_arm(ch_arm),
    .ch_halt(ch_halt),
    .ch_update(ch_update),
    .seed_load(seed_load),
    .seed_index(seed_index),
    .seed_words(seed_words),
    .seed_length(seed_length),
    .seed_start(seed_start),
    .in_lock(ch_in_lock),
    .miss_count_flat(ch_miss_count_flat),
    .entry_flat(ch_list_entry_flat),
    .dumps_flat(ch_dumps_flat),
    .freq_flat(ch_freq_flat),
    .rate_flat(ch_rate_flat),
    .code_flat(ch_code_flat),
    .prompt_flat(ch_prompt_flat),
    .ppow_flat(ch_ppow_flat),
    .epow_flat(ch_epow_flat),
    .lpow_flat(ch_lpow_flat),
    .ev_lost_lock(ev_lost_lock),
    .ev_seed_rejected(ev_seed_rejected),
    .loop_busy(loop_busy),
    .track_active(track_active)
  );

  for (genvar c = 0; c < 4; c++) begin : g_track
    track_channel u_track_channel (
      .clk(channel_clk[c]),
      .rst_n(clk_rst_n),
      .smp_valid(track_sample_valid),
      .smp_i(track_sample_i),
      .smp_q(track_sample_q),
      .smp_count(track_sample_count),
      .bist_active(bist_active),
      .seed_accept(ch_arm[c]),
      .stop(ch_halt[c]),
      .seed_load(seed_load[c]),
      .seed_index(seed_index),
      .seed_words(seed_words),
      .seed_length(seed_length),
      .seed_start(seed_start),
      .update_valid(ch_update[c]),
      .update_freq(ch_freq_flat[32*c +: 32]),
      .update_rate(ch_rate_flat[32*c +: 32]),
      .dump_valid(ch_dump_valid[c]),
      .dump_ack(ch_dump_ack[c]),
      .dump_data(ch_dump_flat[96*c +: 96]),
      .dump_code(ch_dump_code_flat[13*c +: 13]),
      .running(ch_running[c]),
      .armed(ch_armed[c]),
      .active(ch_active[c]),
      .ev_seed_late(ev_seed_late[c]),
      .code_req(code_ch_req[c]),
      .code_addr(code_ch_addr_flat[8*c +: 8]),
      .code_ack(code_ch_ack[c]),
      .code_rdata(code_rdata)
    );
  end

  // GATE ENABLES
  // Every request source opens its gate in the cycle it appears.
  assign search_gate_enable = search_busy | capture_busy | job_busy | correlator_busy | bist_active
                            | acc_rd_req | search_start_request | search_start
                            | search_abort_request | search_abort
                            | ev_search_done | ev_search_aborted | ev_capture_late
                            | ev_capture_done | ev_start_rejected;
  // The FIFO read side also runs whenever an entry waits, so the FIFO never holds old samples.
  assign code_gate_enable = search_busy | search_start_request | search_start | track_active | loop_busy
                          | code_host_req | code_busy | bist_active | fe_reset_active | fifo_pending;
  assign loop_gate_enable = track_active | loop_busy | (|ch_seed_request) | (|ch_seed)
                          | (|ch_stop_request) | (|ch_stop) | bist_active;

  for (genvar c = 0; c < 4; c++) begin : g_channel_enable
    assign channel_gate_enable[c] = ch_active[c] | ch_armed[c] | ch_running[c] | ch_seed_request[c] | ch_seed[c]
                                  | ch_arm[c] | ch_halt[c] | seed_load[c] | ch_update[c] | ch_dump_ack[c];
  end

  // MEMORIES
  // Functional enables are held low while the BIST owns the macros, which also gives the
  // guard cycles around every change of the BIST select.
  logic functional;

  assign functional = ~bist_active;

  sram_512x64 u_snap0 (
    .clk(search_clk),
    .shift_hold(shift_hold),
    .men(snap_men[0] & functional),
    .wen(snap_wen[0]),
    .ren(snap_ren[0]),
    .addr(snap_addr),
    .din(snap_din),
    .dout(snap_dout_flat[63:0]),
    .bist_en(bist_en[0]),
    .bist_men(bist_men[0]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({64{bist_data}}),
    .ungated_clk(clk),
    .rst_n(clk_rst_n)
  );

  sram_512x64 u_snap1 (
    .clk(search_clk),
    .shift_hold(shift_hold),
    .men(snap_men[1] & functional),
    .wen(snap_wen[1]),
    .ren(snap_ren[1]),
    .addr(snap_addr),
    .din(snap_din),
    .dout(snap_dout_flat[127:64]),
    .bist_en(bist_en[1]),
    .bist_men(bist_men[1]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({64{bist_data}}),
    .ungated_clk(clk),
    .rst_n(clk_rst_n)
  );

  sram_512x64 u_snap2 (
    .clk(search_clk),
    .shift_hold(shift_hold),
    .men(snap_men[2] & functional),
    .wen(snap_wen[2]),
    .ren(snap_ren[2]),
    .addr(snap_addr),
    .din(snap_din),
    .dout(snap_dout_flat[191:128]),
    .bist_en(bist_en[2]),
    .bist_men(bist_men[2]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({64{bist_data}}),
    .ungated_clk(clk),
    .rst_n(clk_rst_n)
  );

  sram_512x64 u_snap3 (
    .clk(search_clk),
    .shift_hold(shift_hold),
    .men(snap_men[3] & functional),
    .wen(snap_wen[3]),
    .ren(snap_ren[3]),
    .addr(snap_addr),
    .din(snap_din),
    .dout(snap_dout_flat[255:192]),
    .bist_en(bist_en[3]),
    .bist_men(bist_men[3]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({64{bist_data}}),
    .ungated_clk(clk),
    .rst_n(clk_rst_n)
  );

  sram_256x32 u_code (
    .clk(code_clk),
    .shift_hold(shift_hold),
    .men(code_men & functional),
    .wen(code_wen),
    .ren(code_ren),
    .addr(code_addr),
    .din(code_din),
    .dout(code_dout),
    .bist_en(bist_en[4]),
    .bist_men(bist_men[4]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr[7:0]),
    .bist_din({32{bist_data}}),
    .ungated_clk(clk),
    .rst_n(clk_rst_n)
  );

  sram_512x32 u_part0 (
    .clk(search_clk),
    .shift_hold(shift_hold),
    .men(part0_men & functional),
    .wen(part0_wen),
    .ren(part0_ren),
    .addr(part0_addr),
    .din(part0_din),
    .dout(part0_dout),
    .bist_en(bist_en[5]),
    .bist_men(bist_men[5]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({32{bist_data}}),
    .ungated_clk(clk),
    .rst_n(clk_rst_n)
  );

  sram_512x32 u_part1 (
    .clk(search_clk),
    .shift_hold(shift_hold),
    .men(part1_men & functional),
    .wen(part1_wen),
    .ren(part1_ren),
    .addr(part1_addr),
    .din(part1_din),
    .dout(part1_dout),
    .bist_en(bist_en[6]),
    .bist_men(bist_men[6]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({32{bist_data}}),
    .ungated_clk(clk),
    .rst_n(clk_rst_n)
  );

  sram_512x64 u_acc0 (
    .clk(search_clk),
    .shift_hold(shift_hold),
    .men(acc_men[0] & functional),
    .wen(acc_wen[0]),
    .ren(acc_ren[0]),
    .addr(acc_addr_flat[8:0]),
    .din(acc_din),
    .dout(acc_dout_flat[63:0]),
    .bist_en(bist_en[7]),
    .bist_men(bist_men[7]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({64{bist_data}}),
    .ungated_clk(clk),
    .rst_n(clk_rst_n)
  );

  sram_512x64 u_acc1 (
    .clk(search_clk),
    .shift_hold(shift_hold),
    .men(acc_men[1] & functional),
    .wen(acc_wen[1]),
    .ren(acc_ren[1]),
    .addr(acc_addr_flat[17:9]),
    .din(acc_din),
    .dout(acc_dout_flat[127:64]),
    .bist_en(bist_en[8]),
    .bist_men(bist_men[8]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({64{bist_data}}),
    .ungated_clk(clk),
    .rst_n(clk_rst_n)
  );

  sram_512x64 u_acc2 (
    .clk(search_clk),
    .shift_hold(shift_hold),
    .men(acc_men[2] & functional),
    .wen(acc_wen[2]),
    .ren(acc_ren[2]),
    .addr(acc_addr_flat[26:18]),
    .din(acc_din),
    .dout(acc_dout_flat[191:128]),
    .bist_en(bist_en[9]),
    .bist_men(bist_men[9]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({64{bist_data}}),
    .ungated_clk(clk),
    .rst_n(clk_rst_n)
  );

  sram_512x64 u_acc3 (
    .clk(search_clk),
    .shift_hold(shift_hold),
    .men(acc_men[3] & functional),
    .wen(acc_wen[3]),
    .ren(acc_ren[3]),
    .addr(acc_addr_flat[35:27]),
    .din(acc_din),
    .dout(acc_dout_flat[255:192]),
    .bist_en(bist_en[10]),
    .bist_men(bist_men[10]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din({64{bist_data}}),
    .ungated_clk(clk),
    .rst_n(clk_rst_n)
  );

endmodule
