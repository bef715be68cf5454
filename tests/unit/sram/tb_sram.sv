// Memory wrapper unit testbench

`timescale 1ps / 1fs

module tb_sram;

  localparam realtime CORE_PERIOD = 740.7;

  logic        clk = 1'b0;
  logic        half_clk;
  logic        half_next = 1'b0;
  int          failures = 0;

  logic        sp_ce = 1'b0;
  logic        sp_we = 1'b0;
  logic [7:0]  sp_addr = '0;
  logic [63:0] sp_wdata = '0;
  logic [63:0] sp_rdata;
  logic [63:0] sp_model [256];

  logic        tp_we = 1'b0;
  logic [6:0]  tp_waddr = '0;
  logic [63:0] tp_wdata = '0;
  logic [63:0] tp_wmask = '0;
  logic        tp_re = 1'b0;
  logic [6:0]  tp_raddr = '0;
  logic [63:0] tp_rdata;
  logic [63:0] tp_model [128];

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  // Read the two-port macro on every other core edge through a clock gate
  always @(posedge clk) begin
    half_next <= ~half_next;
  end

  bpp_clock_gate u_half_gate (
    .clk        (clk),
    .enable     (half_next),
    .test_enable(1'b0),
    .gclk       (half_clk)
  );

  bpp_sram_sp_256x64 dut_sp (
    .clk  (clk),
    .ce   (sp_ce),
    .we   (sp_we),
    .addr (sp_addr),
    .wdata(sp_wdata),
    .rdata(sp_rdata)
  );

  bpp_sram_tp_128x64 dut_tp (
    .wclk (clk),
    .we   (tp_we),
    .waddr(tp_waddr),
    .wdata(tp_wdata),
    .wmask(tp_wmask),
    .rclk (half_clk),
    .re   (tp_re),
    .raddr(tp_raddr),
    .rdata(tp_rdata)
  );

  task automatic fail(input string message);
    $error("%0t: %s", $realtime, message);
    failures++;
  endtask

  // Check the single-port macro against its model
  task automatic single_port(input int count);
    logic [63:0] expected;
    logic        reading;
    expected = 'x;
    reading  = 1'b0;
    repeat (count) begin
      @(posedge clk);
      #(50.0);
      if (reading && sp_rdata !== expected) begin
        fail($sformatf("single port read %h, expected %h", sp_rdata, expected));
      end
      sp_ce    = ($urandom_range(0, 3) != 0);
      sp_we    = 1'($urandom());
      sp_addr  = 8'($urandom_range(0, 15));
      sp_wdata = {$urandom(), $urandom()};
      if (sp_ce) begin
        expected = sp_model[sp_addr];
        reading  = 1'b1;
        if (sp_we) begin
          sp_model[sp_addr] = sp_wdata;
        end
      end
    end
  endtask

  // Check the two-port macro, written on core and read on half
  task automatic two_port(input int count);
    logic [63:0] expected;
    logic        reading;
    reading = 1'b0;
    repeat (count) begin
      @(posedge clk);
      #(50.0);
      if (!half_next) begin
        if (reading && tp_rdata !== expected) begin
          fail($sformatf("two port read %h, expected %h", tp_rdata, expected));
        end
        tp_re    = 1'($urandom());
        tp_raddr = 7'($urandom_range(0, 15));
      end
      if (half_next && tp_re) begin
        expected = tp_model[tp_raddr];
        reading  = 1'b1;
      end
      tp_we    = 1'($urandom());
      tp_waddr = 7'($urandom_range(0, 15));
      tp_wdata = {$urandom(), $urandom()};
      tp_wmask = {$urandom(), $urandom()};
      if (tp_we) begin
        tp_model[tp_waddr] = (tp_model[tp_waddr] & ~tp_wmask) | (tp_wdata & tp_wmask);
      end
    end
  endtask

  initial begin
    // Fill both macros with whole words
    $display("tb_sram: fill");
    for (int a = 0; a < 16; a++) begin
      @(posedge clk);
      #(50.0);
      sp_ce        = 1'b1;
      sp_we        = 1'b1;
      sp_addr      = 8'(a);
      sp_wdata     = {32'(a), 32'hA5A5_0000 + 32'(a)};
      sp_model[a]  = sp_wdata;
      tp_we        = 1'b1;
      tp_waddr     = 7'(a);
      tp_wdata     = {32'(a), 32'h5A5A_0000 + 32'(a)};
      tp_wmask     = '1;
      tp_model[a]  = tp_wdata;
    end
    @(posedge clk);
    #(50.0);
    sp_ce = 1'b0;
    tp_we = 1'b0;

    $display("tb_sram: single port, 2000 cycles");
    single_port(2000);
    sp_ce = 1'b0;

    $display("tb_sram: two port, 2000 cycles");
    two_port(2000);

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d failures)", failures);
    end
    $finish;
  end

endmodule
