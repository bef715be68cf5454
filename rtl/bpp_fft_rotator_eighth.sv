// Transform eighth-turn multiplier

module bpp_fft_rotator_eighth (
  input  logic               clk,
  input  logic        [1:0]  index,
  input  logic signed [16:0] t_re,
  input  logic signed [16:0] t_im,
  output logic signed [15:0] y_re,
  output logic signed [15:0] y_im
);

  // The twiddles are 1, c(1 - j), -j and -c(1 + j) with c = 11585, so
  // the two odd ones need a single constant product per part. The even
  // ones are exact and bypass the product.
  localparam logic signed [15:0] ROOT_HALF = 16'sd11585;

  logic signed [17:0] operand_re;
  logic signed [17:0] operand_im;
  logic               bypass;

  // select the operands
  always_ff @(posedge clk) begin
    case (index)
      2'd0: begin
        operand_re <= 18'(t_re);
        operand_im <= 18'(t_im);
      end
      2'd1: begin
        operand_re <= t_re + t_im;
        operand_im <= t_im - t_re;
      end
      2'd2: begin
        operand_re <= 18'(t_im);
        operand_im <= -18'(t_re);
      end
      default: begin
        operand_re <= t_im - t_re;
        operand_im <= -18'(t_re) - 18'(t_im);
      end
    endcase
    bypass <= ~index[0];
  end

  // scale and round
  logic signed [29:0] scaled_re;
  logic signed [29:0] scaled_im;

  assign scaled_re = operand_re * ROOT_HALF + 30'sd8192;
  assign scaled_im = operand_im * ROOT_HALF + 30'sd8192;

  always_ff @(posedge clk) begin
    if (bypass) begin
      y_re <= operand_re[15:0];
      y_im <= operand_im[15:0];
    end else begin
      y_re <= scaled_re[29:14];
      y_im <= scaled_im[29:14];
    end
  end

endmodule
