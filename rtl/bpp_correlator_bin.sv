// Correlator arithmetic for one bin

module bpp_correlator_bin (
  input  logic         clk,

  // spectra and preamble bin, two copies of each
  input  logic         product_en,
  input  logic [31:0]  x,
  input  logic [31:0]  x_copy,
  input  logic [31:0]  y,
  input  logic [31:0]  y_copy,
  input  logic [31:0]  pre_x_high,
  input  logic [31:0]  pre_x_low,
  input  logic [31:0]  pre_y_high,
  input  logic [31:0]  pre_y_low,

  // pipeline steps
  input  logic         sum_en,
  input  logic         round_en,
  input  logic         negate_x,
  input  logic         negate_y,
  input  logic         use_old,
  input  logic         old_set,
  input  logic         accum_en,
  input  logic [159:0] old0,
  input  logic [159:0] old1,
  input  logic         diag_sum_en,
  input  logic         diag_round_en,

  output logic [159:0] estimate,
  output logic [31:0]  diag
);

  // entry e = 2 * spectrum + reference: xx, xy, yx, yy
  logic signed [15:0] z_re [4];
  logic signed [15:0] z_im [4];
  logic signed [7:0]  r_re_high [4];
  logic signed [7:0]  r_im_high [4];
  logic signed [7:0]  r_re_low [4];
  logic signed [7:0]  r_im_low [4];

  logic signed [7:0]  z_re_high [4];
  logic signed [8:0]  z_re_low [4];
  logic signed [7:0]  z_im_high [4];
  logic signed [8:0]  z_im_low [4];

  // partial products by the high and low byte of Z
  logic signed [15:0] rr_high [4];
  logic signed [16:0] rr_low [4];
  logic signed [15:0] ii_high [4];
  logic signed [16:0] ii_low [4];
  logic signed [15:0] ir_high [4];
  logic signed [16:0] ir_low [4];
  logic signed [15:0] ri_high [4];
  logic signed [16:0] ri_low [4];
  logic signed [24:0] sum_re [4];
  logic signed [24:0] sum_im [4];
  logic signed [20:0] corr_re [4];
  logic signed [20:0] corr_im [4];
  logic signed [19:0] est_re [4];
  logic signed [19:0] est_im [4];
  logic signed [20:0] diag_re;
  logic signed [20:0] diag_im;
  logic signed [15:0] diag_q_re;
  logic signed [15:0] diag_q_im;

  logic signed [24:0] round_re [4];
  logic signed [24:0] round_im [4];
  logic signed [19:0] old_re [4];
  logic signed [19:0] old_im [4];
  logic signed [21:0] acc_re [4];
  logic signed [21:0] acc_im [4];
  logic               negate [4];
  logic               take_set0 [4];
  logic               take_set1 [4];
  logic signed [21:0] diag_round_re;
  logic signed [21:0] diag_round_im;

  // operands of each entry
  assign z_re[0] = x[15:0];
  assign z_im[0] = x[31:16];
  assign z_re[1] = x_copy[15:0];
  assign z_im[1] = x_copy[31:16];
  assign z_re[2] = y[15:0];
  assign z_im[2] = y[31:16];
  assign z_re[3] = y_copy[15:0];
  assign z_im[3] = y_copy[31:16];

  // preamble copies for the high and the low byte of each spectrum
  assign r_re_high[0] = pre_x_high[7:0];
  assign r_im_high[0] = pre_x_high[15:8];
  assign r_re_high[1] = pre_x_high[23:16];
  assign r_im_high[1] = pre_x_high[31:24];
  assign r_re_high[2] = pre_y_high[7:0];
  assign r_im_high[2] = pre_y_high[15:8];
  assign r_re_high[3] = pre_y_high[23:16];
  assign r_im_high[3] = pre_y_high[31:24];

  assign r_re_low[0] = pre_x_low[7:0];
  assign r_im_low[0] = pre_x_low[15:8];
  assign r_re_low[1] = pre_x_low[23:16];
  assign r_im_low[1] = pre_x_low[31:24];
  assign r_re_low[2] = pre_y_low[7:0];
  assign r_im_low[2] = pre_y_low[15:8];
  assign r_re_low[3] = pre_y_low[23:16];
  assign r_im_low[3] = pre_y_low[31:24];

  // Split Z into bytes, Z = high * 256 + low, so that each product is two 8x8 multiplies.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      z_re_high[e] = z_re[e][15:8];
      z_re_low[e]  = {1'b0, z_re[e][7:0]};
      z_im_high[e] = z_im[e][15:8];
      z_im_low[e]  = {1'b0, z_im[e][7:0]};
    end
  end

  // partial products of Z times conj(R)
  always_ff @(posedge clk) begin
    if (product_en) begin
      for (int e = 0; e < 4; e++) begin
        rr_high[e] <= z_re_high[e] * r_re_high[e];
        rr_low[e]  <= z_re_low[e] * r_re_low[e];
        ii_high[e] <= z_im_high[e] * r_im_high[e];
        ii_low[e]  <= z_im_low[e] * r_im_low[e];
        ir_high[e] <= z_im_high[e] * r_re_high[e];
        ir_low[e]  <= z_im_low[e] * r_re_low[e];
        ri_high[e] <= z_re_high[e] * r_im_high[e];
        ri_low[e]  <= z_re_low[e] * r_im_low[e];
      end
    end
  end

  // re = Z.re R.re + Z.im R.im, im = Z.im R.re - Z.re R.im
  always_ff @(posedge clk) begin
    if (sum_en) begin
      for (int e = 0; e < 4; e++) begin
        sum_re[e] <= (rr_high[e] <<< 8) + rr_low[e] + (ii_high[e] <<< 8) + ii_low[e];
        sum_im[e] <= (ir_high[e] <<< 8) + ir_low[e] - (ri_high[e] <<< 8) - ri_low[e];
      end
    end
  end

  // reference sign, then round half up by 4 bits
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      negate[e]   = (e % 2 == 0) ? negate_x : negate_y;
      round_re[e] = negate[e] ? (~sum_re[e] + 25'sd9) : (sum_re[e] + 25'sd8);
      round_im[e] = negate[e] ? (~sum_im[e] + 25'sd9) : (sum_im[e] + 25'sd8);
    end
  end

  always_ff @(posedge clk) begin
    if (round_en) begin
      for (int e = 0; e < 4; e++) begin
        corr_re[e] <= round_re[e][24:4];
        corr_im[e] <= round_im[e][24:4];
      end
    end
  end

  // Register the set select once per entry, to keep its fan-out small, and
  // select neither set in the first block.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      take_set0[e] <= use_old & ~old_set;
      take_set1[e] <= use_old & old_set;
    end
  end

  // accumulate with 20-bit saturation
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      old_re[e] = (old0[40 * e +: 20] & {20{take_set0[e]}}) | (old1[40 * e +: 20] & {20{take_set1[e]}});
      old_im[e] = (old0[40 * e + 20 +: 20] & {20{take_set0[e]}}) | (old1[40 * e + 20 +: 20] & {20{take_set1[e]}});
      acc_re[e] = old_re[e] + corr_re[e];
      acc_im[e] = old_im[e] + corr_im[e];
    end
  end

  always_ff @(posedge clk) begin
    if (accum_en) begin
      for (int e = 0; e < 4; e++) begin
        if (acc_re[e][21:19] == 3'b000 || acc_re[e][21:19] == 3'b111) begin
          est_re[e] <= acc_re[e][19:0];
        end else begin
          est_re[e] <= acc_re[e][21] ? 20'sh80000 : 20'sh7FFFF;
        end
        if (acc_im[e][21:19] == 3'b000 || acc_im[e][21:19] == 3'b111) begin
          est_im[e] <= acc_im[e][19:0];
        end else begin
          est_im[e] <= acc_im[e][21] ? 20'sh80000 : 20'sh7FFFF;
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      estimate[40 * e +: 20]      = est_re[e];
      estimate[40 * e + 20 +: 20] = est_im[e];
    end
  end

  // diagonal sum, rounded by 4 bits and saturated to 15 bits
  always_ff @(posedge clk) begin
    if (diag_sum_en) begin
      diag_re <= est_re[0] + est_re[3];
      diag_im <= est_im[0] + est_im[3];
    end
  end

  assign diag_round_re = diag_re + 22'sd8;
  assign diag_round_im = diag_im + 22'sd8;

  always_ff @(posedge clk) begin
    if (diag_round_en) begin
      if (diag_round_re[21:18] == 4'b0000 || diag_round_re[21:18] == 4'b1111) begin
        diag_q_re <= {{2{diag_round_re[21]}}, diag_round_re[17:4]};
      end else begin
        diag_q_re <= diag_round_re[21] ? -16'sd16384 : 16'sd16383;
      end
      if (diag_round_im[21:18] == 4'b0000 || diag_round_im[21:18] == 4'b1111) begin
        diag_q_im <= {{2{diag_round_im[21]}}, diag_round_im[17:4]};
      end else begin
        diag_q_im <= diag_round_im[21] ? -16'sd16384 : 16'sd16383;
      end
    end
  end

  assign diag = {diag_q_im, diag_q_re};

endmodule
