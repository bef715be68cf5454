// Synchronizer model with random resolution

// Stands in for the synchronizer in unit testbenches. A first stage that
// samples an input changed less than SETTLE_PS before the edge takes the old
// or the new value at random, as a metastable flop may, and a chain released
// from reset that close to the edge may stay cleared for one more edge.
module bpp_sync #(
  parameter int STAGES      = 2,
  parameter bit RESET_ASYNC = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  localparam realtime SETTLE_PS = 300.0;

  logic [STAGES-1:0] stage;
  logic              previous = 1'b0;
  realtime           changed = 0.0;
  realtime           released = 0.0;

  always @(d) begin
    changed = $realtime;
  end

  always @(posedge rst_n) begin
    released = $realtime;
  end

  always @(posedge clk or negedge rst_n) begin
    if (RESET_ASYNC && !rst_n) begin
      stage <= '0;
    end else if (clk) begin
      if (RESET_ASYNC && $realtime - released < SETTLE_PS && $urandom_range(0, 1) == 1) begin
        stage <= stage;
      end else if ($realtime - changed < SETTLE_PS && $urandom_range(0, 1) == 1) begin
        stage <= {stage[STAGES-2:0], previous};
      end else begin
        stage <= {stage[STAGES-2:0], d};
      end
    end
  end

  always @(posedge clk) begin
    previous <= d;
  end

  assign q = stage[STAGES-1];

endmodule
