// Behavioural model of the ICGx2_ASAP7_75t_L clock gate

module ICGx2_ASAP7_75t_L (
  GCLK,
  CLK,
  ENA,
  SE
);

  output GCLK;
  input  CLK;
  input  ENA;
  input  SE;

  reg enable_latch;

  // Pass the enable while the clock is low, and hold it while high
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
