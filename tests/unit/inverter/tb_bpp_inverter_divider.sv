// Reciprocal divider unit testbench

`timescale 1ns / 1ps

module tb_bpp_inverter_divider;

  localparam int LATENCY = 6;
  localparam int SAMPLES = 1000000;

  logic        clk;
  logic [31:0] magnitude;
  logic [16:0] reciprocal;

  bpp_inverter_divider dut (
    .clk        (clk),
    .magnitude  (magnitude),
    .reciprocal (reciprocal)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #1 clk = ~clk;
    end
  end

  // u = 0 for q = 0, else min(floor(2^45 / q), 2^17 - 1)
  function automatic logic [16:0] expected_reciprocal(input logic [31:0] value);
    longint quotient;
    if (value == 32'd0) begin
      return 17'd0;
    end
    quotient = (64'd1 << 45) / longint'(value);
    if (quotient > 64'h1ffff) begin
      return 17'h1ffff;
    end
    return 17'(quotient);
  endfunction

  // draw q over the whole range, near the clip point and at the edges
  function automatic logic [31:0] draw();
    logic [31:0] edges [12] = '{32'd0, 32'd1, 32'h0fff_ffff, 32'h1000_0000, 32'h1000_0001,
                                32'h1fff_ffff, 32'h2000_0000, 32'h2000_0001, 32'h4000_0000,
                                32'h7fff_ffff, 32'h8000_0000, 32'h1234_5679};
    case ($urandom_range(3))
      0: return edges[$urandom_range(11)];
      1: return 32'h1000_0000 + 32'($urandom_range(4096)) - 32'd2048;
      2: return $urandom() >> $urandom_range(1, 12);
      default: return 32'($urandom_range(32'h8000_0000, 32'h1000_0001));
    endcase
  endfunction

  logic [31:0] history [$];
  int          errors;

  initial begin
    errors    = 0;
    magnitude = 32'd0;
    for (int sample = 0; sample < SAMPLES + LATENCY; sample++) begin
      @(posedge clk);
      #0.2;
      if (history.size() == LATENCY) begin
        logic [31:0] value;
        value = history.pop_front();
        if (reciprocal !== expected_reciprocal(value)) begin
          if (errors < 10) begin
            $display("tb_bpp_inverter_divider: ERROR q %h gave %h, expected %h",
                     value, reciprocal, expected_reciprocal(value));
          end
          errors++;
        end
      end
      magnitude = draw();
      history.push_back(magnitude);
      if (sample % 250000 == 0) begin
        $display("tb_bpp_inverter_divider: %0d samples, %0d errors", sample, errors);
      end
    end
    if (errors == 0) begin
      $display("tb_bpp_inverter_divider: PASS");
    end else begin
      $display("tb_bpp_inverter_divider: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
