// Reset synchronizers

module bpp_resets (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       hclk,
  input  logic       hresetn,
  input  logic [1:0] phase,
  output logic       reset_phase_n,
  output logic       reset_block_n,
  output logic       hreset_n
);

  localparam int QUARTER_EDGES = 10;

  logic [3:0] quarter_count;

  // Synchronize the core reset
  bpp_sync #(
    .STAGES     (2),
    .RESET_ASYNC(1'b1)
  ) u_core_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (1'b1),
    .q    (reset_phase_n)
  );

  // Hold the block in reset for ten quarter edges, so that the divided clocks
  // clear their registers, and release it on the last one
  always_ff @(posedge core_clk or negedge reset_phase_n) begin
    if (!reset_phase_n) begin
      quarter_count <= '0;
      reset_block_n <= 1'b0;
    end else if (phase == 2'd3) begin
      if (quarter_count == 4'(QUARTER_EDGES - 1)) begin
        reset_block_n <= 1'b1;
      end else begin
        quarter_count <= quarter_count + 4'd1;
      end
    end
  end

  // Synchronize the bus reset
  bpp_sync #(
    .STAGES     (2),
    .RESET_ASYNC(1'b1)
  ) u_bus_sync (
    .clk  (hclk),
    .rst_n(hresetn),
    .d    (1'b1),
    .q    (hreset_n)
  );

endmodule
