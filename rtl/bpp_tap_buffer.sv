// Tap buffer

module bpp_tap_buffer (
  input  logic         half_clk,
  input  logic         test_mode,

  // inverter write
  input  logic         tb_we,
  input  logic [7:0]   tb_addr,
  input  logic [191:0] tb_wdata,

  // tap port read
  input  logic         tb_re,
  input  logic [7:0]   tb_raddr,
  output logic [191:0] tb_rdata,

  input  logic         tb_sel_port
);

  logic       ram_ce;
  logic       ram_we;
  logic [7:0] ram_addr;
  logic       unit_clock_enable;
  logic       unit_clk;

  // The tap port owns the port while the buffer is full. Its quarter-rate
  // read is taken at both half edges of a quarter cycle, and the second read
  // returns the same word.
  assign ram_ce   = tb_sel_port ? tb_re : tb_we;
  assign ram_we   = ~tb_sel_port & tb_we;
  assign ram_addr = tb_sel_port ? tb_raddr : tb_addr;

  // The buffer has no registers of its own. Its macros are written by the
  // inverter and read by the tap port, so their clock opens for an access
  // of either, at the depth of the other unit clocks.
  assign unit_clock_enable = ram_ce;

  bpp_clock_gate u_unit_gate (
    .clk         (half_clk),
    .enable      (unit_clock_enable),
    .test_enable (test_mode),
    .gclk        (unit_clk)
  );

  // macro i holds bits 64i to 64i+63
  for (genvar i = 0; i < 3; i++) begin : g_macro
    bpp_sram_sp_256x64 u_sram (
      .clk   (unit_clk),
      .ce    (ram_ce),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (tb_wdata[64 * i +: 64]),
      .rdata (tb_rdata[64 * i +: 64])
    );
  end

  // Clock open for every write of the inverter and every read of the tap port,
  // and closed while neither accesses the macros. The buffer has no reset, so
  // the checks wait only for known owners.
  assert property (@(posedge half_clk) disable iff ($isunknown({tb_sel_port, tb_we, tb_re}))
    (!tb_sel_port && tb_we) || (tb_sel_port && tb_re) |-> unit_clock_enable);
  assert property (@(posedge half_clk) disable iff ($isunknown({tb_sel_port, tb_we, tb_re}))
    !tb_we && !tb_re |-> !unit_clock_enable);

endmodule
