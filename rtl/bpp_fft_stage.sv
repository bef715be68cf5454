// Transform pipeline stage

module bpp_fft_stage #(
  parameter int STAGE = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               token_in,
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  output logic               token_out,
  output logic signed [15:0] y_a_re,
  output logic signed [15:0] y_a_im,
  output logic signed [15:0] y_b_re,
  output logic signed [15:0] y_b_im
);

  // The token marks a block's first beat on path A. Path B of the previous
  // stage trails path A by that stage's multiplier latency, which the
  // path B delay line here absorbs.
  function automatic int rotator_latency(input int stage);
    if (stage <= 5) begin
      return 4;
    end else if (stage == 6) begin
      return 2;
    end else if (stage == 7) begin
      return 1;
    end
    return 0;
  endfunction

  localparam int SPAN = 256 >> STAGE;
  localparam int SPAN_BITS = 8 - STAGE;

  logic               token_butterfly;
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [15:0] z_re;
  logic signed [15:0] z_im;

  generate
    if (STAGE == 0) begin : g_direct
      assign token_butterfly = token_in;
      assign x_re = a_re;
      assign x_im = a_im;
      assign z_re = b_re;
      assign z_im = b_im;
    end else begin : g_commutator
      localparam int B_DELAY = SPAN - rotator_latency(STAGE - 1);

      logic [SPAN_BITS:0] switch_count;
      logic               swap;
      logic [31:0]        b_late;
      logic [31:0]        a_early;
      logic [31:0]        a_late;

      // count from each block's first beat, swapping in odd spans
      always_ff @(posedge clk) begin
        if (token_in) begin
          switch_count <= (SPAN_BITS + 1)'(1);
        end else begin
          switch_count <= switch_count + 1'b1;
        end
      end

      assign swap = ~token_in & switch_count[SPAN_BITS];

      // delay path B, exchange, then delay path A
      bpp_fft_delay #(
        .WIDTH (32),
        .DEPTH (B_DELAY)
      ) u_delay_b (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({b_re, b_im}),
        .q     (b_late)
      );

      assign a_early = swap ? b_late : {a_re, a_im};

      bpp_fft_delay #(
        .WIDTH (32),
        .DEPTH (SPAN)
      ) u_delay_a (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (a_early),
        .q     (a_late)
      );

      bpp_fft_delay #(
        .WIDTH (1),
        .DEPTH (SPAN),
        .CLEAR (1'b1)
      ) u_delay_token (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (token_in),
        .q     (token_butterfly)
      );

      assign x_re = a_late[31:16];
      assign x_im = a_late[15:0];
      assign z_re = swap ? a_re : b_late[31:16];
      assign z_im = swap ? a_im : b_late[15:0];
    end
  endgenerate

  // butterfly, rounding both halves
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [17:0] difference_re;
  logic signed [17:0] difference_im;
  logic signed [16:0] t_re;
  logic signed [16:0] t_im;

  assign sum_re = x_re + z_re + 17'sd1;
  assign sum_im = x_im + z_im + 17'sd1;
  assign difference_re = 18'(x_re) - 18'(z_re) + 18'sd1;
  assign difference_im = 18'(x_im) - 18'(z_im) + 18'sd1;

  always_ff @(posedge clk) begin
    y_a_re <= sum_re[16:1];
    y_a_im <= sum_im[16:1];
    t_re <= difference_re[17:1];
    t_im <= difference_im[17:1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_out <= 1'b0;
    end else begin
      token_out <= token_butterfly;
    end
  end

  // rotate path B by the stage's twiddle
  generate
    if (STAGE == 8) begin : g_unity
      assign y_b_re = t_re[15:0];
      assign y_b_im = t_im[15:0];
    end else begin : g_twiddle
      logic [SPAN_BITS-1:0] twiddle_index;

      always_ff @(posedge clk) begin
        if (token_butterfly) begin
          twiddle_index <= '0;
        end else begin
          twiddle_index <= twiddle_index + 1'b1;
        end
      end

      if (STAGE == 7) begin : g_quarter
        always_ff @(posedge clk) begin
          if (twiddle_index[0]) begin
            y_b_re <= t_im[15:0];
            y_b_im <= 16'(-t_re);
          end else begin
            y_b_re <= t_re[15:0];
            y_b_im <= t_im[15:0];
          end
        end
      end else if (STAGE == 6) begin : g_eighth
        bpp_fft_rotator_eighth u_rotator (
          .clk   (clk),
          .index (twiddle_index),
          .t_re  (t_re),
          .t_im  (t_im),
          .y_re  (y_b_re),
          .y_im  (y_b_im)
        );
      end else begin : g_general
        bpp_fft_rotator u_rotator (
          .clk   (clk),
          .index (8'(twiddle_index) << STAGE),
          .t_re  (t_re),
          .t_im  (t_im),
          .y_re  (y_b_re),
          .y_im  (y_b_im)
        );
      end
    end
  endgenerate

endmodule
