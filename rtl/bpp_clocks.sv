// Divided clocks

module bpp_clocks (
  input  logic       core_clk,
  input  logic       reset_phase_n,
  input  logic       tap_clock_on,
  input  logic       test_mode,
  output logic       half_clk,
  output logic       quarter_clk,
  output logic       tap_clk,
  output logic [1:0] phase,
  output logic       half_next,
  output logic       half_now,
  output logic       quarter_next,
  output logic       quarter_now
);

  logic tap_enable;

  // Count core cycles
  always_ff @(posedge core_clk) begin
    if (!reset_phase_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Decode the next edge
  assign half_next      = phase[0];
  assign half_now       = ~phase[0];
  assign quarter_next   = (phase == 2'd3);
  assign quarter_now    = (phase == 2'd0);
  assign tap_enable     = quarter_next & tap_clock_on;

  // Gate the core clock
  bpp_clock_gate u_half_gate (
    .clk        (core_clk),
    .enable     (half_next),
    .test_enable(test_mode),
    .gclk       (half_clk)
  );

  bpp_clock_gate u_quarter_gate (
    .clk        (core_clk),
    .enable     (quarter_next),
    .test_enable(test_mode),
    .gclk       (quarter_clk)
  );

  // Forward the quarter clock only while the block is out of reset
  bpp_clock_gate u_tap_gate (
    .clk        (core_clk),
    .enable     (tap_enable),
    .test_enable(test_mode),
    .gclk       (tap_clk)
  );

endmodule
