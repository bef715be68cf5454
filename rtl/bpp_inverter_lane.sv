// Inverter lane

module bpp_inverter_lane (
  input  logic         clk,

  // estimate word, the first bin low and the held bin high
  input  logic [319:0] estimate_word,
  input  logic         estimate_first,
  input  logic         estimate_second,
  input  logic         adjugate_first,
  input  logic         adjugate_second,

  input  logic [31:0]  phasor,
  input  logic [4:0]   tap_gain,

  output logic [95:0]  taps
);

  typedef struct packed {
    logic signed [19:0] im;
    logic signed [19:0] re;
  } entry_t;

  typedef struct packed {
    logic signed [15:0] im;
    logic signed [15:0] re;
  } phasor_t;

  // entries xx, xy, yx, yy
  typedef entry_t [3:0] bin_t;

  // register stages, numbered in half cycles after the estimate read
  localparam int NORM_STAGE       = 3;
  localparam int MAGNITUDE_STAGE  = 4;
  localparam int RECIPROCAL_STAGE = 10;
  localparam int PRODUCT_STAGE    = 13;

  localparam logic signed [34:0] HALF_W1 = 35'sd16384;
  localparam logic signed [35:0] HALF_W2 = 36'sd8192;

  bin_t               estimate_q;
  bin_t               estimate_held_q;
  bin_t               adjugate_q;
  bin_t               adjugate_held_q;

  logic signed [40:0] ad_re_q;
  logic signed [40:0] ad_im_q;
  logic signed [40:0] bc_re_q;
  logic signed [40:0] bc_im_q;
  logic signed [41:0] det_re;
  logic signed [41:0] det_im;

  logic [40:15]       sign_change;
  logic [4:0]         norm_shift;
  logic signed [41:0] det_re_shifted;
  logic signed [41:0] det_im_shifted;
  logic [5:0]         tap_shift;

  logic signed [15:0] dn_re_q   [NORM_STAGE:RECIPROCAL_STAGE];
  logic signed [15:0] dn_im_q   [NORM_STAGE:RECIPROCAL_STAGE];
  logic [4:0]         norm_shift_q;
  logic [5:0]         shift_q   [MAGNITUDE_STAGE:PRODUCT_STAGE];
  logic signed [32:0] square_sum;
  logic [31:0]        magnitude_q;
  logic [16:0]        reciprocal;

  logic signed [34:0] w1_re_full;
  logic signed [34:0] w1_im_full;
  logic signed [17:0] w1_re_q;
  logic signed [17:0] w1_im_q;
  phasor_t            phi;
  logic signed [35:0] w2_re_full;
  logic signed [35:0] w2_im_full;
  logic signed [17:0] w2_re_q;
  logic signed [17:0] w2_im_q;

  logic signed [38:0] product_re_q [4];
  logic signed [38:0] product_im_q [4];

  // clamp a weight to 18 bits
  function automatic logic signed [17:0] clamp_weight(input logic signed [21:0] value);
    if (value > 22'sd131071) begin
      clamp_weight = 18'sd131071;
    end else if (value < -22'sd131072) begin
      clamp_weight = -18'sd131072;
    end else begin
      clamp_weight = value[17:0];
    end
  endfunction

  // Round half up as (z + 1) >> 1 with z = 2p >> n, which also covers n = 0.
  // The result fits 12 bits exactly for z from -4097 to 4094.
  function automatic logic [11:0] round_tap(input logic signed [38:0] product,
                                            input logic [5:0]         shift);
    logic signed [39:0] shifted;
    logic signed [12:0] rounded;
    shifted = signed'({product, 1'b0}) >>> shift;
    rounded = 13'(shifted) + 13'sd1;
    if (shifted > 40'sd4094) begin
      round_tap = 12'h7ff;
    end else if (shifted < -40'sd4097) begin
      round_tap = 12'h800;
    end else begin
      round_tap = rounded[12:1];
    end
  endfunction

  // load the first bin, hold the second for the next half cycle
  always_ff @(posedge clk) begin
    if (estimate_first) begin
      estimate_q      <= estimate_word[159:0];
      estimate_held_q <= estimate_word[319:160];
    end
    if (estimate_second) begin
      estimate_q <= estimate_held_q;
    end
  end

  // form a*d and b*c
  always_ff @(posedge clk) begin
    ad_re_q <= estimate_q[0].re * estimate_q[3].re - estimate_q[0].im * estimate_q[3].im;
    ad_im_q <= estimate_q[0].re * estimate_q[3].im + estimate_q[0].im * estimate_q[3].re;
    bc_re_q <= estimate_q[1].re * estimate_q[2].re - estimate_q[1].im * estimate_q[2].im;
    bc_im_q <= estimate_q[1].re * estimate_q[2].im + estimate_q[1].im * estimate_q[2].re;
  end

  // subtract to the determinant
  assign det_re = 42'(ad_re_q) - 42'(bc_re_q);
  assign det_im = 42'(ad_im_q) - 42'(bc_im_q);

  // find the smallest shift that brings both components into 16 bits
  always_comb begin
    sign_change = (det_re[41:16] ^ det_re[40:15]) | (det_im[41:16] ^ det_im[40:15]);
    norm_shift = 5'd0;
    for (int i = 15; i <= 40; i++) begin
      if (sign_change[i]) begin
        norm_shift = 5'(i - 14);
      end
    end
  end

  assign det_re_shifted = det_re >>> norm_shift;
  assign det_im_shifted = det_im >>> norm_shift;

  always_ff @(posedge clk) begin
    norm_shift_q <= norm_shift;
  end

  // square the normalized determinant
  assign square_sum = dn_re_q[NORM_STAGE] * dn_re_q[NORM_STAGE] + dn_im_q[NORM_STAGE] * dn_im_q[NORM_STAGE];

  // Clamp the tap shift 31 + k - G at 39, since a product of 39 bits shifted
  // that far leaves only its sign. It is formed a stage after k, off the
  // normalization path.
  always_comb begin
    logic [6:0] sum;
    sum = 7'd31 + 7'(norm_shift_q) - 7'(tap_gain);
    tap_shift = (sum > 7'd39) ? 6'd39 : sum[5:0];
  end

  always_ff @(posedge clk) begin
    magnitude_q <= square_sum[31:0];
  end

  // Carry the determinant and shift beside the divider
  always_ff @(posedge clk) begin
    dn_re_q[NORM_STAGE]      <= det_re_shifted[15:0];
    dn_im_q[NORM_STAGE]      <= det_im_shifted[15:0];
    shift_q[MAGNITUDE_STAGE] <= tap_shift;
    for (int stage = MAGNITUDE_STAGE; stage <= RECIPROCAL_STAGE; stage++) begin
      dn_re_q[stage] <= dn_re_q[stage - 1];
      dn_im_q[stage] <= dn_im_q[stage - 1];
    end
    for (int stage = MAGNITUDE_STAGE + 1; stage <= PRODUCT_STAGE; stage++) begin
      shift_q[stage] <= shift_q[stage - 1];
    end
  end

  bpp_inverter_divider u_divider (
    .clk        (clk),
    .magnitude  (magnitude_q),
    .reciprocal (reciprocal)
  );

  // scale the conjugate determinant by the reciprocal
  assign w1_re_full = dn_re_q[RECIPROCAL_STAGE] * signed'({1'b0, reciprocal}) + HALF_W1;
  assign w1_im_full = HALF_W1 - dn_im_q[RECIPROCAL_STAGE] * signed'({1'b0, reciprocal});

  always_ff @(posedge clk) begin
    w1_re_q <= clamp_weight(22'(w1_re_full >>> 15));
    w1_im_q <= clamp_weight(22'(w1_im_full >>> 15));
  end

  // rotate by the dispersion phasor
  assign phi = phasor;
  assign w2_re_full = phi.re * w1_re_q - phi.im * w1_im_q + HALF_W2;
  assign w2_im_full = phi.re * w1_im_q + phi.im * w1_re_q + HALF_W2;

  always_ff @(posedge clk) begin
    w2_re_q <= clamp_weight(22'(w2_re_full >>> 14));
    w2_im_q <= clamp_weight(22'(w2_im_full >>> 14));
  end

  // load the entries again for the adjugate, the second bin held as before
  always_ff @(posedge clk) begin
    if (adjugate_first) begin
      adjugate_q      <= estimate_word[159:0];
      adjugate_held_q <= estimate_word[319:160];
    end
    if (adjugate_second) begin
      adjugate_q <= adjugate_held_q;
    end
  end

  // multiply the adjugate (d, -b, -c, a) by the weight
  always_ff @(posedge clk) begin
    product_re_q[0] <= adjugate_q[3].re * w2_re_q - adjugate_q[3].im * w2_im_q;
    product_im_q[0] <= adjugate_q[3].re * w2_im_q + adjugate_q[3].im * w2_re_q;
    product_re_q[1] <= adjugate_q[1].im * w2_im_q - adjugate_q[1].re * w2_re_q;
    product_im_q[1] <= -(adjugate_q[1].re * w2_im_q) - adjugate_q[1].im * w2_re_q;
    product_re_q[2] <= adjugate_q[2].im * w2_im_q - adjugate_q[2].re * w2_re_q;
    product_im_q[2] <= -(adjugate_q[2].re * w2_im_q) - adjugate_q[2].im * w2_re_q;
    product_re_q[3] <= adjugate_q[0].re * w2_re_q - adjugate_q[0].im * w2_im_q;
    product_im_q[3] <= adjugate_q[0].re * w2_im_q + adjugate_q[0].im * w2_re_q;
  end

  // round, shift and clamp each tap to 12 bits
  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      taps[24 * tap +: 12]      = round_tap(product_re_q[tap], shift_q[PRODUCT_STAGE]);
      taps[24 * tap + 12 +: 12] = round_tap(product_im_q[tap], shift_q[PRODUCT_STAGE]);
    end
  end

endmodule
