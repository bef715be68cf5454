// Inverter reciprocal divider

module bpp_inverter_divider (
  input  logic        clk,
  input  logic [31:0] magnitude,
  output logic [16:0] reciprocal
);

  // floor(2^45 / q) is below 2^17 exactly when q > 2^28, so the restoring
  // division starts from the remainder 2^28 and needs 17 quotient bits
  localparam int QUOTIENT_BITS   = 17;
  localparam int STEPS_PER_STAGE = 3;
  localparam int STAGES        = (QUOTIENT_BITS + STEPS_PER_STAGE - 1) / STEPS_PER_STAGE;
  localparam int FIRST_STEPS   = QUOTIENT_BITS - (STAGES - 1) * STEPS_PER_STAGE;

  localparam logic [31:0] START_REMAINDER = 32'h1000_0000;
  localparam logic [16:0] RECIPROCAL_MAX  = 17'h1ffff;

  logic [31:0]              divisor_q   [STAGES];
  logic [31:0]              remainder_q [STAGES];
  logic [QUOTIENT_BITS-1:0] quotient_q  [STAGES];
  logic                     zero_q      [STAGES];
  logic                     clip_q      [STAGES];

  // one restoring step: shift the remainder and subtract the divisor if it fits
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

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int STEPS = (stage == 0) ? FIRST_STEPS : STEPS_PER_STAGE;

    logic [31:0]              divisor_in;
    logic [31:0]              remainder_in;
    logic [QUOTIENT_BITS-1:0] quotient_in;
    logic [31:0]              remainder_out;
    logic [QUOTIENT_BITS-1:0] quotient_out;

    // take the stage inputs
    if (stage == 0) begin : g_first
      assign divisor_in   = magnitude;
      assign remainder_in = START_REMAINDER;
      assign quotient_in  = '0;

      // flag the cases that skip the division
      always_ff @(posedge clk) begin
        zero_q[0] <= (magnitude == 32'd0);
        clip_q[0] <= (magnitude <= START_REMAINDER);
      end
    end else begin : g_next
      assign divisor_in   = divisor_q[stage - 1];
      assign remainder_in = remainder_q[stage - 1];
      assign quotient_in  = quotient_q[stage - 1];

      always_ff @(posedge clk) begin
        zero_q[stage] <= zero_q[stage - 1];
        clip_q[stage] <= clip_q[stage - 1];
      end
    end

    // run the steps of this stage
    always_comb begin
      logic [32:0] step;
      remainder_out = remainder_in;
      quotient_out  = quotient_in;
      for (int i = 0; i < STEPS; i++) begin
        step          = divide_step(remainder_out, divisor_in);
        remainder_out = step[31:0];
        quotient_out  = {quotient_out[QUOTIENT_BITS-2:0], step[32]};
      end
    end

    always_ff @(posedge clk) begin
      divisor_q[stage]   <= divisor_in;
      remainder_q[stage] <= remainder_out;
      quotient_q[stage]  <= quotient_out;
    end
  end

  // select zero, the clipped maximum or the quotient
  always_comb begin
    reciprocal = quotient_q[STAGES - 1];
    if (clip_q[STAGES - 1]) begin
      reciprocal = RECIPROCAL_MAX;
    end
    if (zero_q[STAGES - 1]) begin
      reciprocal = 17'd0;
    end
  end

endmodule
