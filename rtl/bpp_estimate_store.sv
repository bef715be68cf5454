// Channel estimate store

module bpp_estimate_store (
  input  logic         core_clk,
  input  logic         half_clk,
  input  logic         rst_n,
  input  logic         test_mode,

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

  logic         write_delayed;
  logic         read_next;
  logic         read_delayed;
  logic         unit_clock_enable;
  logic         unit_clock_enable_half;
  logic         unit_clk;
  logic         unit_half_clk;

  // pair p goes to set p[0] xor p[7] at address p[7:1]
  assign wr_set = wr_pair[0] ^ wr_pair[7];

  // Open the write clock for a write and the edge at which the macros take
  // it, and the read clock likewise for a read of either owner.
  assign read_next              = owner_inverter ? inv_re : corr_re;
  assign unit_clock_enable      = ~rst_n | wr_en | write_delayed;
  assign unit_clock_enable_half = ~rst_n | read_next | read_delayed;

  bpp_clock_gate u_unit_gate (
    .clk         (core_clk),
    .enable      (unit_clock_enable),
    .test_enable (test_mode),
    .gclk        (unit_clk)
  );

  bpp_clock_gate u_unit_gate_half (
    .clk         (half_clk),
    .enable      (unit_clock_enable_half),
    .test_enable (test_mode),
    .gclk        (unit_half_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_delayed <= 1'b0;
    end else begin
      write_delayed <= wr_en;
    end
  end

  always_ff @(posedge half_clk) begin
    if (!rst_n) begin
      read_delayed <= 1'b0;
    end else begin
      read_delayed <= read_next;
    end
  end

  // write registers on core
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      we_q <= 2'd0;
    end else begin
      we_q <= {wr_en & wr_set, wr_en & ~wr_set};
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int s = 0; s < 2; s++) begin
      if (wr_en && wr_set == s[0]) begin
        waddr_q[s] <= wr_pair[7:1];
        wdata_q[s] <= wr_data;
      end
    end
  end

  // Read registers on half, taken from the owner of the store. The address
  // is taken with a read only, since the macros see it only then.
  always_ff @(posedge unit_half_clk) begin
    if (!rst_n) begin
      re_q <= 1'b0;
    end else begin
      re_q <= read_next;
    end
  end

  always_ff @(posedge unit_half_clk) begin
    if (read_next) begin
      if (owner_inverter) begin
        raddr_q[0] <= inv_raddr0;
        raddr_q[1] <= inv_raddr1;
      end else begin
        raddr_q[0] <= corr_raddr;
        raddr_q[1] <= corr_raddr;
      end
    end
  end

  // two sets of five macros, macro m holds bits 64m to 64m+63
  for (genvar s = 0; s < 2; s++) begin : g_set
    for (genvar m = 0; m < 5; m++) begin : g_macro
      bpp_sram_tp_128x64 u_sram (
        .wclk  (unit_clk),
        .we    (we_q[s]),
        .waddr (waddr_q[s]),
        .wdata (wdata_q[s][64 * m +: 64]),
        .wmask ({64{1'b1}}),
        .rclk  (unit_half_clk),
        .re    (re_q),
        .raddr (raddr_q[s]),
        .rdata (set_rdata[s][64 * m +: 64])
      );
    end
  end

  assign rdata0 = set_rdata[0];
  assign rdata1 = set_rdata[1];

  // Hold the checks off until this domain's reset has been seen, because the
  // simulation may start from a random state. Only the checks read the flag.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // write and read clocks open for every load, from the registers' own conditions
  assert property (@(posedge core_clk) disable iff (!reset_seen) !rst_n |-> unit_clock_enable);
  assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen)
    wr_en || we_q != {wr_en & wr_set, wr_en & ~wr_set} || we_q != 2'd0 |-> unit_clock_enable);
  assert property (@(posedge half_clk) disable iff (!reset_seen) !rst_n |-> unit_clock_enable_half);
  assert property (@(posedge half_clk) disable iff (!rst_n || !reset_seen)
    read_next || re_q |-> unit_clock_enable_half);

  // write and read clocks closed while nothing is written or read
  // The reset is sampled with the rest, because disable iff would see
  // its new value at the release edge, against an enable sampled in reset.
  assert property (@(posedge core_clk) disable iff (!reset_seen) rst_n && (!wr_en && we_q == 2'd0) |-> !unit_clock_enable);
  // The reset is sampled with the rest, because disable iff would see
  // its new value at the release edge, against an enable sampled in reset.
  assert property (@(posedge half_clk) disable iff (!reset_seen) rst_n && (!read_next && !re_q) |-> !unit_clock_enable_half);

endmodule
