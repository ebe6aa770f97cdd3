// Carrier wipe-off of four snapshot samples a cycle by the NCO of the current slice.
module carrier_rotator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        search_clear,
  input  logic [6:0]  snap_ctrl,        // [0] valid [1] pass_first [2] slice, rest passed through
  input  logic [31:0] snap_samples,
  input  logic [31:0] slice0_freq,
  input  logic [31:0] slice1_freq,
  output logic [6:0]  rot_ctrl,
  output logic [19:0] rot_i_flat,
  output logic [19:0] rot_q_flat
);

  // NCO STAGE
  logic [6:0]  ctrl_nco;
  logic [31:0] samples_nco;
  logic [31:0] theta;
  logic [31:0] freq;
  logic [31:0] freq_triple;
  logic [31:0] freq_select;

  assign freq_select = snap_ctrl[2] ? slice1_freq : slice0_freq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_nco <= '0;
      samples_nco <= '0;
      theta <= '0;
      freq <= '0;
      freq_triple <= '0;
    end else if (search_clear) begin
      ctrl_nco <= '0;
    end else begin
      ctrl_nco <= snap_ctrl;
      if (snap_ctrl[0]) begin
        samples_nco <= snap_samples;
        if (snap_ctrl[1]) begin
          theta <= '0;
          freq <= freq_select;
          freq_triple <= freq_select + {freq_select[30:0], 1'b0};
        end else begin
          theta <= theta + {freq[29:0], 2'b00};
        end
      end
    end
  end

  // INDEX STAGE
  logic [6:0]  ctrl_index;
  logic [31:0] samples_index;
  logic [15:0] index;
  logic [31:0] theta1;
  logic [31:0] theta2;
  logic [31:0] theta3;

  assign theta1 = theta + freq;
  assign theta2 = theta + {freq[30:0], 1'b0};
  assign theta3 = theta + freq_triple;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_index <= '0;
      samples_index <= '0;
      index <= '0;
    end else if (search_clear) begin
      ctrl_index <= '0;
    end else begin
      ctrl_index <= ctrl_nco;
      if (ctrl_nco[0]) begin
        samples_index <= samples_nco;
        index <= {theta3[31:28], theta2[31:28], theta1[31:28], theta[31:28]};
      end
    end
  end

  // ROTATE STAGE
  // The table is symmetric under quarter turns, so the upper two index bits
  // turn the sample exactly and the lower two pick C and S of the first quarter.
  function automatic logic [3:0] first_cosine(input logic [1:0] i);
    case (i)
      2'd0: first_cosine = 4'd7;
      2'd1: first_cosine = 4'd6;
      2'd2: first_cosine = 4'd5;
      default: first_cosine = 4'd3;
    endcase
  endfunction

  function automatic logic [3:0] first_sine(input logic [1:0] i);
    case (i)
      2'd0: first_sine = 4'd0;
      2'd1: first_sine = 4'd3;
      2'd2: first_sine = 4'd5;
      default: first_sine = 4'd6;
    endcase
  endfunction

  logic [19:0] rotated_i;
  logic [19:0] rotated_q;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic signed [4:0] sample_i;
      logic signed [4:0] sample_q;
      logic signed [4:0] turned_i;
      logic signed [4:0] turned_q;
      logic signed [9:0] c;
      logic signed [9:0] sn;
      logic signed [9:0] real_part;
      logic signed [9:0] imag_part;
      sample_i = 5'(signed'(samples_index[8*s+4 +: 4]));
      sample_q = 5'(signed'(samples_index[8*s +: 4]));
      case (index[4*s+2 +: 2])
        2'd0: begin
          turned_i = sample_i;
          turned_q = sample_q;
        end
        2'd1: begin
          turned_i = sample_q;
          turned_q = -sample_i;
        end
        2'd2: begin
          turned_i = -sample_i;
          turned_q = -sample_q;
        end
        default: begin
          turned_i = -sample_q;
          turned_q = sample_i;
        end
      endcase
      c = 10'(first_cosine(index[4*s +: 2]));
      sn = 10'(first_sine(index[4*s +: 2]));
      real_part = 10'(turned_i) * c + 10'(turned_q) * sn + 10'sd4;
      imag_part = 10'(turned_q) * c - 10'(turned_i) * sn + 10'sd4;
      rotated_i[5*s +: 5] = real_part[7:3];
      rotated_q[5*s +: 5] = imag_part[7:3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rot_ctrl <= '0;
      rot_i_flat <= '0;
      rot_q_flat <= '0;
    end else if (search_clear) begin
      rot_ctrl <= '0;
    end else begin
      rot_ctrl <= ctrl_index;
      if (ctrl_index[0]) begin
        rot_i_flat <= rotated_i;
        rot_q_flat <= rotated_q;
      end
    end
  end

endmodule
