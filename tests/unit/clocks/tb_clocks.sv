// Clock and reset unit testbench

`timescale 1ps / 1fs

module tb_clocks;

  localparam realtime CORE_PERIOD = 740.7;
  localparam realtime HCLK_PERIOD = 4000.0;
  localparam int      STRETCH = 40;

  logic       core_clk = 1'b0;
  logic       hclk = 1'b0;
  logic       core_rst_n = 1'b1;
  logic       hresetn = 1'b1;
  logic       test_mode = 1'b0;
  logic       reset_phase_n;
  logic       reset_block_n;
  logic       hreset_n;
  logic [1:0] phase;
  logic       half_clk;
  logic       quarter_clk;
  logic       tap_clk;
  logic       half_next;
  logic       half_now;
  logic       quarter_next;
  logic       quarter_now;

  int         failures = 0;
  bit         checking = 1'b0;
  int         core_count = 0;
  int         core_edges_since_phase = -1;
  int         quarter_edges_in_reset = 0;
  int         block_releases = 0;
  int         half_edges = 0;
  int         quarter_edges = 0;
  int         tap_edges = 0;
  int         half_captured = 0;
  realtime    half_captured_at = -1.0;
  realtime    last_core_edge = 0.0;
  realtime    tap_rise = 0.0;
  int         core_reset_cycles = 4;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #($urandom_range(0, 3999) * 1.0);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  bpp_clocks dut_clocks (
    .core_clk     (core_clk),
    .reset_phase_n(reset_phase_n),
    .tap_clock_on (reset_block_n),
    .test_mode    (test_mode),
    .half_clk     (half_clk),
    .quarter_clk  (quarter_clk),
    .tap_clk      (tap_clk),
    .phase        (phase),
    .half_next    (half_next),
    .half_now     (half_now),
    .quarter_next (quarter_next),
    .quarter_now  (quarter_now)
  );

  bpp_resets dut_resets (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .phase        (phase),
    .reset_phase_n(reset_phase_n),
    .reset_block_n(reset_block_n),
    .hreset_n     (hreset_n)
  );

  task automatic fail(input string message);
    $error("%0t: %s", $realtime, message);
    failures++;
  endtask

  // Count core edges, and check the phase decode before each
  always @(posedge core_clk) begin
    if (checking && !test_mode) begin
      if (half_next !== phase[0] || half_now !== !phase[0] || quarter_next !== (phase == 2'd3)
          || quarter_now !== (phase == 2'd0)) begin
        fail("phase decode wrong");
      end
      if (reset_phase_n && core_edges_since_phase >= 0) begin
        core_edges_since_phase++;
      end
    end
    core_count <= core_count + 1;
  end

  // Check that the divided clocks rise only on the core edges that the phase names
  always @(posedge half_clk) begin
    half_edges++;
    half_captured    <= core_count;
    half_captured_at <= $realtime;
    if (checking && !test_mode && !phase[0]) begin
      fail("half edge outside its phase");
    end
  end

  always @(posedge quarter_clk) begin
    quarter_edges++;
    if (checking && !test_mode && phase != 2'd3) begin
      fail("quarter edge outside its phase");
    end
    if (checking && !test_mode && reset_phase_n && !reset_block_n) begin
      quarter_edges_in_reset++;
    end
  end

  always @(posedge tap_clk) begin
    tap_edges++;
    tap_rise = $realtime;
    if (checking && !test_mode && (phase != 2'd3 || !reset_block_n)) begin
      fail("tap_clk edge outside its phase or in reset");
    end
  end

  // Check that every tap_clk pulse is whole
  always @(negedge tap_clk) begin
    if (checking && ($realtime - tap_rise) < CORE_PERIOD / 2.0 - 1.0) begin
      fail($sformatf("tap_clk pulse of %0.1f ps", $realtime - tap_rise));
    end
  end

  // Check that a half register takes the core value from before the edge
  always @(posedge core_clk) begin
    if (checking && half_captured_at == last_core_edge && half_captured != core_count - 1) begin
      fail($sformatf("half register took %0d, core count was %0d", half_captured, core_count - 1));
    end
    last_core_edge = $realtime;
  end

  // Check the release of the block reset
  always @(posedge reset_phase_n) begin
    core_edges_since_phase = 0;
    quarter_edges_in_reset = 0;
  end

  always @(posedge reset_block_n) begin
    block_releases++;
    if (checking) begin
      if (core_edges_since_phase != STRETCH) begin
        fail($sformatf("block reset released %0d core edges after the phase reset", core_edges_since_phase));
      end
      if (phase != 2'd0) begin
        fail("block reset released off a quarter edge");
      end
      if (quarter_edges_in_reset != STRETCH / 4) begin
        fail($sformatf("%0d quarter edges in reset", quarter_edges_in_reset));
      end
    end
  end

  // Check that every reset asserts at once
  always @(negedge core_rst_n) begin
    #1;
    if (checking && (reset_phase_n || reset_block_n)) begin
      fail("core reset not asserted at once");
    end
  end

  always @(negedge hresetn) begin
    #1;
    if (checking && hreset_n) begin
      fail("bus reset not asserted at once");
    end
  end

  // Pulse the core reset at a random time
  task automatic core_reset();
    #($urandom_range(0, 7400) * 1.0);
    core_rst_n = 1'b0;
    #(core_reset_cycles * CORE_PERIOD);
    core_rst_n = 1'b1;
  endtask

  initial begin
    int      releases;
    int      hclk_edges;
    realtime released;

    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    $display("tb_clocks: core reset %0d core cycles", core_reset_cycles);

    // Leave a random start state
    #(CORE_PERIOD * 2.3);
    checking = 1'b1;
    repeat (50) begin
      core_reset();
      repeat ($urandom_range(20, 120)) @(posedge core_clk);
    end
    repeat (60) @(posedge core_clk);
    $display("tb_clocks: %0d block releases, %0d half, %0d quarter, %0d tap edges",
             block_releases, half_edges, quarter_edges, tap_edges);
    if (block_releases < 10) begin
      fail("too few reset releases");
    end

    // Check that the bus reset leaves on the second hclk edge
    $display("tb_clocks: bus reset");
    repeat (20) begin
      @(posedge hclk);
      #($urandom_range(100, 3900) * 1.0);
      hresetn = 1'b0;
      repeat (2) @(posedge hclk);
      #(100.0);
      hresetn  = 1'b1;
      released = $realtime;
      hclk_edges = 0;
      while (!hreset_n) begin
        @(posedge hclk);
        hclk_edges++;
        #(1.0);
      end
      if (hclk_edges != 2) begin
        fail($sformatf("bus reset left after %0d hclk edges", hclk_edges));
      end
    end

    // Check that test mode opens every gate
    $display("tb_clocks: test mode");
    test_mode = 1'b1;
    core_rst_n = 1'b0;
    @(posedge core_clk);
    #(1.0);
    half_edges    = 0;
    quarter_edges = 0;
    tap_edges     = 0;
    repeat (16) @(posedge core_clk);
    #(1.0);
    if (half_edges != 16 || quarter_edges != 16 || tap_edges != 16) begin
      fail($sformatf("test mode gave %0d half, %0d quarter, %0d tap edges in 16",
                     half_edges, quarter_edges, tap_edges));
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d failures)", failures);
    end
    $finish;
  end

endmodule
