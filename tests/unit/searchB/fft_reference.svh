// Direct evaluation of the radix-4 by radix-4 FFT of one phase, twiddles rounded at run time.

function automatic void rotate_minus_j(input longint re, input longint im, input int power,
                                       output longint out_re, output longint out_im);
  case (power % 4)
    0: begin out_re = re; out_im = im; end
    1: begin out_re = im; out_im = -re; end
    2: begin out_re = -re; out_im = -im; end
    default: begin out_re = -im; out_im = re; end
  endcase
endfunction

function automatic void fft_reference(input logic [31:0] partial [16], output longint bin_re [16],
                                      output longint bin_im [16], output logic range_error);
  longint xr [16];
  longint xi [16];
  longint yr [4][4];
  longint yi [4][4];
  longint zr [4][4];
  longint zi [4][4];
  longint rr;
  longint ri;
  longint wr;
  longint wi;
  range_error = 1'b0;
  for (int j = 0; j < 16; j++) begin
    xr[j] = longint'($signed(partial[j][31:16]));
    xi[j] = longint'($signed(partial[j][15:0]));
  end
  for (int b = 0; b < 4; b++) begin
    for (int k1 = 0; k1 < 4; k1++) begin
      yr[b][k1] = 0;
      yi[b][k1] = 0;
      for (int a = 0; a < 4; a++) begin
        rotate_minus_j(xr[4 * a + b], xi[4 * a + b], a * k1, rr, ri);
        yr[b][k1] += rr;
        yi[b][k1] += ri;
      end
      if (yr[b][k1] >= 131072 || yr[b][k1] < -131072 || yi[b][k1] >= 131072 || yi[b][k1] < -131072) begin
        range_error = 1'b1;
      end
      if (b * k1 == 0) begin
        zr[b][k1] = yr[b][k1];
        zi[b][k1] = yi[b][k1];
      end else begin
        wr = longint'(int'(16384.0 * $cos(2.0 * 3.14159265358979323846 * b * k1 / 16.0)));
        wi = longint'(int'(-16384.0 * $sin(2.0 * 3.14159265358979323846 * b * k1 / 16.0)));
        zr[b][k1] = (yr[b][k1] * wr - yi[b][k1] * wi + 8192) >>> 14;
        zi[b][k1] = (yr[b][k1] * wi + yi[b][k1] * wr + 8192) >>> 14;
      end
      if (zr[b][k1] >= 262144 || zr[b][k1] < -262144 || zi[b][k1] >= 262144 || zi[b][k1] < -262144) begin
        range_error = 1'b1;
      end
    end
  end
  for (int k2 = 0; k2 < 4; k2++) begin
    for (int k1 = 0; k1 < 4; k1++) begin
      longint sr;
      longint si;
      sr = 0;
      si = 0;
      for (int b = 0; b < 4; b++) begin
        rotate_minus_j(zr[b][k1], zi[b][k1], b * k2, rr, ri);
        sr += rr;
        si += ri;
      end
      bin_re[k1 + 4 * k2] = sr;
      bin_im[k1 + 4 * k2] = si;
    end
  end
endfunction
