// Inverter reciprocal divider

module bpp_inverter_divider (
  input  logic        clk,
  input  logic [31:0] magnitude,
  output logic [16:0] reciprocal
);

  // floor(2^45 / q) is below 2^17 exactly when q > 2^28, so the restoring
  // division starts from the remainder 2^28 and needs 17 quotient bits.
  // The first stage takes two bits one at a time while it forms 3q. Every
  // later stage takes a radix-4 digit against q, 2q and 3q in parallel and
  // then one more bit, so that three bits cost about two subtractions.
  localparam int STAGES      = 6;
  localparam int FIRST_BITS  = 2;
  localparam int STAGE_BITS  = 3;

  localparam logic [31:0] START_REMAINDER = 32'h1000_0000;
  localparam logic [16:0] RECIPROCAL_MAX  = 17'h1ffff;

  // one restoring step: double the remainder and subtract the divisor if it fits
  function automatic logic [32:0] divide_step(input logic [31:0] remainder,
                                              input logic [31:0] divisor);
    logic [32:0] doubled;
    logic [32:0] difference;
    doubled    = {remainder, 1'b0};
    difference = doubled - {1'b0, divisor};
    if (difference[32]) begin
      divide_step = {1'b0, doubled[31:0]};
    end else begin
      divide_step = {1'b1, difference[31:0]};
    end
  endfunction

  // one radix-4 digit: quadruple the remainder and subtract the largest of
  // q, 2q and 3q that fits
  function automatic logic [33:0] divide_digit(input logic [31:0] remainder,
                                               input logic [31:0] divisor,
                                               input logic [32:0] triple);
    logic [34:0] quadrupled;
    logic [34:0] less_one;
    logic [34:0] less_two;
    logic [34:0] less_three;
    quadrupled = {1'b0, remainder, 2'b00};
    less_one   = quadrupled - {3'b000, divisor};
    less_two   = quadrupled - {2'b00, divisor, 1'b0};
    less_three = quadrupled - {2'b00, triple};
    if (!less_three[34]) begin
      divide_digit = {2'd3, less_three[31:0]};
    end else if (!less_two[34]) begin
      divide_digit = {2'd2, less_two[31:0]};
    end else if (!less_one[34]) begin
      divide_digit = {2'd1, less_one[31:0]};
    end else begin
      divide_digit = {2'd0, quadrupled[31:0]};
    end
  endfunction

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int BITS = FIRST_BITS + STAGE_BITS * stage;

    logic [31:0]     divisor_in;
    logic [32:0]     triple_in;
    logic [31:0]     remainder_in;
    logic [31:0]     remainder_out;
    logic [BITS-1:0] quotient_out;

    logic [BITS-1:0] quotient_q;
    logic            zero_q;
    logic            clip_q;

    if (stage == 0) begin : g_first
      assign divisor_in   = magnitude;
      assign triple_in    = {1'b0, magnitude} + {magnitude, 1'b0};
      assign remainder_in = START_REMAINDER;

      // flag the cases that skip the division
      always_ff @(posedge clk) begin
        zero_q <= (magnitude == 32'd0);
        clip_q <= (magnitude <= START_REMAINDER);
      end

      // take two bits one at a time
      always_comb begin
        logic [32:0] step;
        remainder_out = remainder_in;
        for (int i = 0; i < FIRST_BITS; i++) begin
          step            = divide_step(remainder_out, divisor_in);
          remainder_out   = step[31:0];
          quotient_out[FIRST_BITS - 1 - i] = step[32];
        end
      end
    end else begin : g_next
      logic [33:0] digit;
      logic [32:0] step;

      assign divisor_in   = g_stage[stage - 1].g_carry.divisor_q;
      assign triple_in    = g_stage[stage - 1].g_carry.triple_q;
      assign remainder_in = g_stage[stage - 1].g_carry.remainder_q;

      always_ff @(posedge clk) begin
        zero_q <= g_stage[stage - 1].zero_q;
        clip_q <= g_stage[stage - 1].clip_q;
      end

      // take a radix-4 digit, then one bit
      assign digit         = divide_digit(remainder_in, divisor_in, triple_in);
      assign step          = divide_step(digit[31:0], divisor_in);
      assign remainder_out = step[31:0];
      assign quotient_out  = {g_stage[stage - 1].quotient_q, digit[33:32], step[32]};
    end

    // The last stage keeps the quotient alone.
    if (stage < STAGES - 1) begin : g_carry
      logic [31:0] divisor_q;
      logic [32:0] triple_q;
      logic [31:0] remainder_q;

      always_ff @(posedge clk) begin
        divisor_q   <= divisor_in;
        triple_q    <= triple_in;
        remainder_q <= remainder_out;
      end
    end

    always_ff @(posedge clk) begin
      quotient_q <= quotient_out;
    end
  end

  // select zero, the clipped maximum or the quotient
  always_comb begin
    reciprocal = g_stage[STAGES - 1].quotient_q;
    if (g_stage[STAGES - 1].clip_q) begin
      reciprocal = RECIPROCAL_MAX;
    end
    if (g_stage[STAGES - 1].zero_q) begin
      reciprocal = 17'd0;
    end
  end

endmodule
