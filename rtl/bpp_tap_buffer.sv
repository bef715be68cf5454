// Tap buffer

module bpp_tap_buffer (
  input  logic         half_clk,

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

  // The tap port owns the port while the buffer is full. Its quarter-rate
  // read is taken at both half edges of a quarter cycle, and the second read
  // returns the same word.
  assign ram_ce   = tb_sel_port ? tb_re : tb_we;
  assign ram_we   = ~tb_sel_port & tb_we;
  assign ram_addr = tb_sel_port ? tb_raddr : tb_addr;

  // macro i holds bits 64i to 64i+63
  for (genvar i = 0; i < 3; i++) begin : g_macro
    bpp_sram_sp_256x64 u_sram (
      .clk   (half_clk),
      .ce    (ram_ce),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (tb_wdata[64 * i +: 64]),
      .rdata (tb_rdata[64 * i +: 64])
    );
  end

endmodule
