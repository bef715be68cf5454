// Channel estimate store

module bpp_estimate_store (
  input  logic         core_clk,
  input  logic         half_clk,
  input  logic         rst_n,

  input  logic         owner_inverter,

  // correlator write, whole pairs, at most one per core cycle
  input  logic         wr_en,
  input  logic [7:0]   wr_pair,
  input  logic [319:0] wr_data,

  // correlator read, both sets at one address
  input  logic         corr_re,
  input  logic [6:0]   corr_raddr,

  // inverter read, one address per set
  input  logic         inv_re,
  input  logic [6:0]   inv_raddr0,
  input  logic [6:0]   inv_raddr1,

  output logic [319:0] rdata0,
  output logic [319:0] rdata1
);

  logic         wr_set;
  logic [1:0]   we_q;
  logic [6:0]   waddr_q [2];
  logic [319:0] wdata_q [2];
  logic         re_q;
  logic [6:0]   raddr_q [2];
  logic [319:0] set_rdata [2];

  // pair p goes to set p[0] xor p[7] at address p[7:1]
  assign wr_set = wr_pair[0] ^ wr_pair[7];

  // write registers on core
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      we_q <= 2'd0;
    end else begin
      we_q <= {wr_en & wr_set, wr_en & ~wr_set};
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < 2; s++) begin
      if (wr_en && wr_set == s[0]) begin
        waddr_q[s] <= wr_pair[7:1];
        wdata_q[s] <= wr_data;
      end
    end
  end

  // read registers on half, taken from the owner of the store
  always_ff @(posedge half_clk) begin
    if (!rst_n) begin
      re_q <= 1'b0;
    end else begin
      re_q <= owner_inverter ? inv_re : corr_re;
    end
  end

  always_ff @(posedge half_clk) begin
    if (owner_inverter) begin
      raddr_q[0] <= inv_raddr0;
      raddr_q[1] <= inv_raddr1;
    end else begin
      raddr_q[0] <= corr_raddr;
      raddr_q[1] <= corr_raddr;
    end
  end

  // two sets of five macros, macro m holds bits 64m to 64m+63
  for (genvar s = 0; s < 2; s++) begin : g_set
    for (genvar m = 0; m < 5; m++) begin : g_macro
      bpp_sram_tp_128x64 u_sram (
        .wclk  (core_clk),
        .we    (we_q[s]),
        .waddr (waddr_q[s]),
        .wdata (wdata_q[s][64 * m +: 64]),
        .wmask ({64{1'b1}}),
        .rclk  (half_clk),
        .re    (re_q),
        .raddr (raddr_q[s]),
        .rdata (set_rdata[s][64 * m +: 64])
      );
    end
  end

  assign rdata0 = set_rdata[0];
  assign rdata1 = set_rdata[1];

endmodule
