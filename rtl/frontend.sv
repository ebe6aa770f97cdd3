// Sample-clock front end: pad registers, live count, CIC decimators, rounding and AGC.
module frontend (
  input  logic        sample_clk,      // ungated branch
  input  logic        gated_clk,       // front-end gate output
  input  logic        rst_n,
  input  logic [3:0]  trx_i,
  input  logic [3:0]  trx_q,
  output logic [4:0]  trx_agc,
  input  logic        fe_enable,       // clk domain
  output logic        gate_enable,
  input  logic        fe_reset_req,    // clk domain
  output logic        fe_reset_ack,
  output logic        fe_clear,
  input  logic        agc_enable,      // clk domain
  input  logic [4:0]  agc_manual,      // clk domain, quasi-static
  input  logic [11:0] agc_low,         // clk domain, static
  input  logic [11:0] agc_high,        // clk domain, static
  output logic [4:0]  agc_gray,        // trx_agc with bit 4 inverted, in Gray code
  output logic [31:0] live_gray,       // live count n in Gray code
  output logic        push,
  output logic [31:0] push_count,
  output logic [3:0]  push_i,
  output logic [3:0]  push_q
);

  // SYNCHRONIZERS
  logic enable_sync;
  logic reset_req_sync;
  logic agc_enable_sync;
  logic [4:0] agc_manual_sync;
  logic [4:0] agc_manual_crossing;
  logic [4:0] agc_manual_word;

  sync_2ff u_sync_enable (.clk(sample_clk), .rst_n(rst_n), .d(fe_enable), .q(enable_sync));
  sync_2ff u_sync_reset_req (.clk(sample_clk), .rst_n(rst_n), .d(fe_reset_req), .q(reset_req_sync));
  sync_2ff u_sync_agc_enable (.clk(sample_clk), .rst_n(rst_n), .d(agc_enable), .q(agc_enable_sync));

  // Bit 4 crosses inverted, so the synchronizers' reset value of 0 reads as the
  // reset gain of 16 and no zero gain reaches the pads after a reset.
  assign agc_manual_crossing = agc_manual ^ 5'b10000;

  for (genvar b = 0; b < 5; b++) begin : g_sync_manual
    sync_2ff u_sync (.clk(sample_clk), .rst_n(rst_n), .d(agc_manual_crossing[b]), .q(agc_manual_sync[b]));
  end

  assign agc_manual_word = agc_manual_sync ^ 5'b10000;

  // MANUAL GAIN AND ENABLE
  // The manual word and the enable cross bit by bit and are taken together, only after two
  // equal samples of both. A write that lands between the synchronizer bits then never
  // reaches the pads, and the enable never arrives ahead of the gain written with it.
  logic [4:0] manual_previous;
  logic [4:0] manual_stable;
  logic enable_previous;
  logic enable_stable;
  logic agc_running;         // a cycle after enable_stable, once agc_gain holds the manual gain

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      manual_previous <= 5'd16;
      manual_stable <= 5'd16;
      enable_previous <= 1'b0;
      enable_stable <= 1'b0;
      agc_running <= 1'b0;
    end else begin
      manual_previous <= agc_manual_word;
      enable_previous <= agc_enable_sync;
      if (agc_manual_word == manual_previous && agc_enable_sync == enable_previous) begin
        manual_stable <= manual_previous;
        enable_stable <= enable_previous;
      end
      agc_running <= enable_stable;
    end
  end

  // PAD REGISTERS AND LIVE COUNT
  logic [3:0] pad_i;
  logic [3:0] pad_q;
  logic [35:0] live_count;   // index of the raw sample in the pad registers
  logic [35:0] live_next;

  assign live_next = live_count + 36'd1;

  // The Gray copy is taken from the next count, so it steps together with the count and
  // reads 0 in reset like LIVE_COUNT.
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      pad_i <= 4'd0;
      pad_q <= 4'd0;
      live_count <= '1;
      live_gray <= 32'd0;
    end else begin
      pad_i <= trx_i;
      pad_q <= trx_q;
      live_count <= live_next;
      live_gray <= live_next[35:4] ^ (live_next[35:4] >> 1);
    end
  end

  // FRONT-END RESET HANDSHAKE
  logic [1:0] clear_cycles;
  logic enable_delayed;

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_clear <= 1'b0;
      clear_cycles <= 2'd0;
      fe_reset_ack <= 1'b0;
      enable_delayed <= 1'b0;
    end else begin
      enable_delayed <= enable_sync;
      if (fe_clear) begin
        clear_cycles <= clear_cycles + 2'd1;
        if (clear_cycles == 2'd3) begin
          fe_clear <= 1'b0;
          fe_reset_ack <= 1'b1;
        end
      end else if (reset_req_sync && !fe_reset_ack) begin
        fe_clear <= 1'b1;
        clear_cycles <= 2'd0;
      end else if (!reset_req_sync) begin
        fe_reset_ack <= 1'b0;
      end
    end
  end

  // The gate stays open through the handshake so that the clear reaches the gated registers,
  // and while push is high, so that the sample is stored and push falls before the clock
  // stops. A push held on the stopped clock would be stored at the next opening as a stale
  // first sample. It also opens while the disabled AGC's gain word differs from the manual
  // gain, so that the word loads with the front end off.
  logic agc_load;

  assign gate_enable = enable_sync | reset_req_sync | fe_clear | fe_reset_ack | push | agc_load;

  // Restart warm-up after a closed gate or a clear.
  logic restart;

  assign restart = fe_clear | ~enable_delayed;

  // INTEGRATORS
  logic [15:0] integrator_i [3];
  logic [15:0] integrator_q [3];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        integrator_i[s] <= 16'd0;
        integrator_q[s] <= 16'd0;
      end
    end else if (fe_clear) begin
      for (int s = 0; s < 3; s++) begin
        integrator_i[s] <= 16'd0;
        integrator_q[s] <= 16'd0;
      end
    end else begin
      integrator_i[0] <= integrator_i[0] + {{12{pad_i[3]}}, pad_i};
      integrator_q[0] <= integrator_q[0] + {{12{pad_q[3]}}, pad_q};
      integrator_i[1] <= integrator_i[1] + integrator_i[0];
      integrator_q[1] <= integrator_q[1] + integrator_q[0];
      integrator_i[2] <= integrator_i[2] + integrator_i[1];
      integrator_q[2] <= integrator_q[2] + integrator_q[1];
    end
  end

  // DECIMATION STROBE
  // The third integrator holds the sum up to raw sample 16n+15 while sample 16n+18 sits in the
  // pad registers, so the combs sample at phase 2 and take the count from phase 15.
  logic strobe;
  logic [31:0] window_count;

  assign strobe = (live_count[3:0] == 4'd2);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= 32'd0;
    end else if (live_count[3:0] == 4'd15) begin
      window_count <= live_count[35:4];
    end
  end

  // COMBS
  logic [15:0] comb_delay_i [3];
  logic [15:0] comb_delay_q [3];
  logic [15:0] comb_i [3];
  logic [15:0] comb_q [3];

  assign comb_i[0] = integrator_i[2] - comb_delay_i[0];
  assign comb_q[0] = integrator_q[2] - comb_delay_q[0];
  assign comb_i[1] = comb_i[0] - comb_delay_i[1];
  assign comb_q[1] = comb_q[0] - comb_delay_q[1];
  assign comb_i[2] = comb_i[1] - comb_delay_i[2];
  assign comb_q[2] = comb_q[1] - comb_delay_q[2];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        comb_delay_i[s] <= 16'd0;
        comb_delay_q[s] <= 16'd0;
      end
    end else if (fe_clear) begin
      for (int s = 0; s < 3; s++) begin
        comb_delay_i[s] <= 16'd0;
        comb_delay_q[s] <= 16'd0;
      end
    end else if (strobe) begin
      comb_delay_i[0] <= integrator_i[2];
      comb_delay_q[0] <= integrator_q[2];
      comb_delay_i[1] <= comb_i[0];
      comb_delay_q[1] <= comb_q[0];
      comb_delay_i[2] <= comb_i[1];
      comb_delay_q[2] <= comb_q[1];
    end
  end

  // ROUNDING
  logic [3:0] rounded_i;
  logic [3:0] rounded_q;

  function automatic logic [3:0] round_sample(input logic [15:0] value);
    logic [16:0] biased;
    logic [6:0] shifted;
    biased = {value[15], value} + 17'd512;
    shifted = biased[16:10];
    if ($signed(shifted) > 7'sd7) begin
      return 4'd7;
    end else if ($signed(shifted) < -7'sd8) begin
      return 4'h8;
    end
    return shifted[3:0];
  endfunction

  assign rounded_i = round_sample(comb_i[2]);
  assign rounded_q = round_sample(comb_q[2]);

  // WARM-UP AND OUTPUT
  logic [1:0] warm_count;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      warm_count <= 2'd0;
      push <= 1'b0;
      push_count <= 32'd0;
      push_i <= 4'd0;
      push_q <= 4'd0;
    end else begin
      push <= strobe && !restart && (warm_count == 2'd3);
      if (restart) begin
        warm_count <= strobe ? 2'd1 : 2'd0;
      end else if (strobe && warm_count != 2'd3) begin
        warm_count <= warm_count + 2'd1;
      end
      if (strobe) begin
        push_count <= window_count;
        push_i <= rounded_i;
        push_q <= rounded_q;
      end
    end
  end

  // AGC
  logic [9:0] agc_samples;
  logic [11:0] agc_large;
  logic [4:0] agc_gain;
  logic large_i;
  logic large_q;

  assign agc_load = ~agc_running & (agc_gain != manual_stable);

  assign large_i = ($signed(rounded_i) >= 4'sd4) || ($signed(rounded_i) <= -4'sd4);
  assign large_q = ($signed(rounded_q) >= 4'sd4) || ($signed(rounded_q) <= -4'sd4);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      agc_samples <= 10'd0;
      agc_large <= 12'd0;
      agc_gain <= 5'd16;
    end else if (fe_clear) begin
      agc_samples <= 10'd0;
      agc_large <= 12'd0;
      agc_gain <= 5'd16;
    end else if (!agc_running) begin
      agc_samples <= 10'd0;
      agc_large <= 12'd0;
      agc_gain <= manual_stable;
    end else if (strobe && !restart && warm_count == 2'd3) begin
      agc_samples <= agc_samples + 10'd1;
      if (agc_samples == 10'd1023) begin
        agc_large <= 12'd0;
        if (agc_large + {11'd0, large_i} + {11'd0, large_q} > agc_high) begin
          if (agc_gain != 5'd0) begin
            agc_gain <= agc_gain - 5'd1;
          end
        end else if (agc_large + {11'd0, large_i} + {11'd0, large_q} < agc_low) begin
          if (agc_gain != 5'd31) begin
            agc_gain <= agc_gain + 5'd1;
          end
        end
      end else begin
        agc_large <= agc_large + {11'd0, large_i} + {11'd0, large_q};
      end
    end
  end

  // GAIN OUTPUT REGISTER
  // The readback copy inverts bit 4 so that the reset gain of 16 is sent as 0, the reset
  // value of the synchronizers.
  logic [4:0] gain_next;
  logic [4:0] gain_offset;

  always_comb begin
    if (fe_clear) begin
      gain_next = 5'd16;
    end else if (agc_running) begin
      gain_next = agc_gain;
    end else begin
      gain_next = manual_stable;
    end
  end

  assign gain_offset = gain_next ^ 5'd16;

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      trx_agc <= 5'd16;
      agc_gray <= 5'd0;
    end else begin
      trx_agc <= gain_next;
      agc_gray <= gain_offset ^ (gain_offset >> 1);
    end
  end

endmodule
