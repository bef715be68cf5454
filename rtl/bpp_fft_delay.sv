// Transform delay line

module bpp_fft_delay #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 1,
  parameter bit CLEAR = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Each tap holds the complement of the tap before it. The library's
  // flip-flops have only an inverted output, so a line of plain copies
  // would need an inverter behind every flip-flop.
  generate
    if (DEPTH == 0) begin : g_wire
      assign q = d;
    end else begin : g_shift
      logic [DEPTH-1:0][WIDTH-1:0] line;

      always_ff @(posedge clk) begin
        if (CLEAR && !rst_n) begin
          for (int i = 0; i < DEPTH; i++) begin
            line[i] <= (i % 2 == 0) ? '1 : '0;
          end
        end else begin
          line[0] <= ~d;
          for (int i = 1; i < DEPTH; i++) begin
            line[i] <= ~line[i - 1];
          end
        end
      end

      if (DEPTH % 2 == 0) begin : g_even
        assign q = line[DEPTH - 1];
      end else begin : g_odd
        assign q = ~line[DEPTH - 1];
      end
    end
  endgenerate

endmodule
