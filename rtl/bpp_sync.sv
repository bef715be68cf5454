// Synchronizer chain

module bpp_sync #(
  parameter int STAGES      = 2,
  parameter bit RESET_ASYNC = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stage;

  // Clear asynchronously only in reset synchronizers, whose flops stay off the
  // scan chains
  if (RESET_ASYNC) begin : g_clear
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage <= '0;
      end else begin
        stage <= {stage[STAGES-2:0], d};
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      stage <= {stage[STAGES-2:0], d};
    end
  end

  assign q = stage[STAGES-1];

endmodule
