// Transform twiddle multiplier

module bpp_fft_rotator (
  input  logic               clk,
  input  logic        [7:0]  index,
  input  logic signed [16:0] t_re,
  input  logic signed [16:0] t_im,
  output logic signed [15:0] y_re,
  output logic signed [15:0] y_im
);

  // Three real products give the complex one:
  //   re = w_re*(t_re + t_im) - t_im*(w_re + w_im)
  //   im = w_re*(t_re + t_im) + t_re*(w_im - w_re)
  // Only bits [29:14] of each sum are kept, so the arithmetic after the
  // partial products is modulo 2^30.

  logic signed [15:0] rom_re;
  logic signed [15:0] rom_sum;
  logic signed [15:0] rom_diff;
  logic signed [15:0] w_re;
  logic signed [15:0] w_sum;
  logic signed [15:0] w_diff;
  logic signed [16:0] x_re;
  logic signed [16:0] x_im;
  logic signed [17:0] x_sum;

  // look up the twiddle and form the data sum
  bpp_fft_twiddle u_twiddle (
    .index  (index),
    .w_re   (rom_re),
    .w_sum  (rom_sum),
    .w_diff (rom_diff)
  );

  always_ff @(posedge clk) begin
    w_re <= rom_re;
    w_sum <= rom_sum;
    w_diff <= rom_diff;
    x_re <= t_re;
    x_im <= t_im;
    x_sum <= t_re + t_im;
  end

  // multiply, splitting the data operand into 6-bit digits
  logic signed [22:0] low_1;
  logic signed [22:0] low_2;
  logic signed [22:0] low_3;
  logic signed [22:0] middle_1;
  logic signed [22:0] middle_2;
  logic signed [22:0] middle_3;
  logic signed [21:0] high_1;
  logic signed [20:0] high_2;
  logic signed [20:0] high_3;

  always_ff @(posedge clk) begin
    low_1 <= w_re * $signed({1'b0, x_sum[5:0]});
    low_2 <= w_sum * $signed({1'b0, x_im[5:0]});
    low_3 <= w_diff * $signed({1'b0, x_re[5:0]});
    middle_1 <= w_re * $signed({1'b0, x_sum[11:6]});
    middle_2 <= w_sum * $signed({1'b0, x_im[11:6]});
    middle_3 <= w_diff * $signed({1'b0, x_re[11:6]});
    high_1 <= w_re * $signed(x_sum[17:12]);
    high_2 <= w_sum * $signed(x_im[16:12]);
    high_3 <= w_diff * $signed(x_re[16:12]);
  end

  // join the digits
  logic signed [29:0] product_1;
  logic signed [29:0] product_2;
  logic signed [29:0] product_3;

  always_ff @(posedge clk) begin
    product_1 <= (30'(high_1) <<< 12) + (30'(middle_1) <<< 6) + 30'(low_1);
    product_2 <= (30'(high_2) <<< 12) + (30'(middle_2) <<< 6) + 30'(low_2);
    product_3 <= (30'(high_3) <<< 12) + (30'(middle_3) <<< 6) + 30'(low_3);
  end

  // combine and round
  logic signed [29:0] sum_re;
  logic signed [29:0] sum_im;

  assign sum_re = product_1 - product_2 + 30'sd8192;
  assign sum_im = product_1 + product_3 + 30'sd8192;

  always_ff @(posedge clk) begin
    y_re <= sum_re[29:14];
    y_im <= sum_im[29:14];
  end

endmodule
