// Tap port unit testbench

`timescale 1ns / 1ps

module tb_bpp_tap_port;

  localparam int WORDS         = 256;
  localparam int STALL_WORD    = 100;
  localparam int STALL_CYCLES  = 5000;
  localparam int BURST_TIMEOUT = 40000;

  // clocks, phase changes at the falling edge so that every edge sees it settled
  logic       core_clk;
  logic       half_clk;
  logic       quarter_clk;
  logic [1:0] phase;

  initial begin
    core_clk    = 1'b0;
    half_clk    = 1'b0;
    quarter_clk = 1'b0;
    phase       = 2'd0;
    forever begin
      #1;
      core_clk    = 1'b1;
      half_clk    = phase[0];
      quarter_clk = (phase == 2'd3);
      #1;
      core_clk    = 1'b0;
      half_clk    = 1'b0;
      quarter_clk = 1'b0;
      phase       = phase + 2'd1;
    end
  end

  // design under test with the tap buffer
  logic         rst_n;
  logic         tb_full;
  logic         handoff_full;
  logic [8:0]   handoff_offset;
  logic [7:0]   handoff_burst_id;
  logic         tb_re;
  logic [7:0]   tb_raddr;
  logic [191:0] tb_rdata;
  logic         tap_valid;
  logic [7:0]   tap_addr;
  logic [191:0] tap_data;
  logic [8:0]   tap_timing;
  logic [7:0]   tap_burst_id;
  logic         tap_ready;
  logic         tap_sent;
  logic         tb_we;
  logic [7:0]   tb_addr;
  logic [191:0] tb_wdata;

  bpp_tap_port dut (
    .quarter_clk      (quarter_clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .tb_full          (tb_full),
    .handoff_full     (handoff_full),
    .handoff_offset   (handoff_offset),
    .handoff_burst_id (handoff_burst_id),
    .tb_re            (tb_re),
    .tb_raddr         (tb_raddr),
    .tb_rdata         (tb_rdata),
    .tap_valid        (tap_valid),
    .tap_addr         (tap_addr),
    .tap_data         (tap_data),
    .tap_timing       (tap_timing),
    .tap_burst_id     (tap_burst_id),
    .tap_ready        (tap_ready),
    .tap_sent         (tap_sent)
  );

  bpp_tap_buffer u_tap_buffer (
    .half_clk    (half_clk),
    .test_mode   (1'b0),
    .tb_we       (tb_we),
    .tb_addr     (tb_addr),
    .tb_wdata    (tb_wdata),
    .tb_re       (tb_re),
    .tb_raddr    (tb_raddr),
    .tb_rdata    (tb_rdata),
    .tb_sel_port (tb_full)
  );


  // outputs of the free-running copies
  logic ref_tb_re;
  logic [7:0] ref_tb_raddr;
  logic ref_tap_valid;
  logic [7:0] ref_tap_addr;
  logic [191:0] ref_tap_data;
  logic [8:0] ref_tap_timing;
  logic [7:0] ref_tap_burst_id;
  logic ref_tap_sent;
  logic [191:0] ref_tb_rdata;
  int mismatches = 0;
  int edges = 0;
  int tap_port_open = 0;
  int tap_buffer_open = 0;

  // Free-running copies, with every gate opened by test_mode, take the same
  // inputs as the gated units.

  bpp_tap_port r_tap_port (
    .quarter_clk      (quarter_clk),
    .rst_n            (rst_n),
    .test_mode        (1'b1),
    .tb_full          (tb_full),
    .handoff_full     (handoff_full),
    .handoff_offset   (handoff_offset),
    .handoff_burst_id (handoff_burst_id),
    .tb_re            (ref_tb_re),
    .tb_raddr         (ref_tb_raddr),
    .tb_rdata         (tb_rdata),
    .tap_valid        (ref_tap_valid),
    .tap_addr         (ref_tap_addr),
    .tap_data         (ref_tap_data),
    .tap_timing       (ref_tap_timing),
    .tap_burst_id     (ref_tap_burst_id),
    .tap_ready        (tap_ready),
    .tap_sent         (ref_tap_sent)
  );

  bpp_tap_buffer r_tap_buffer (
    .half_clk    (half_clk),
    .test_mode   (1'b1),
    .tb_we       (tb_we),
    .tb_addr     (tb_addr),
    .tb_wdata    (tb_wdata),
    .tb_re       (tb_re),
    .tb_raddr    (tb_raddr),
    .tb_rdata    (ref_tb_rdata),
    .tb_sel_port (tb_full)
  );

  // compare every output of the gated and the free-running copies at every edge
  task automatic compare(input string name, input logic [511:0] gated, input logic [511:0] free);
    if (gated !== free) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("tb_bpp_tap_port: FAIL %0t: %s is %h on the gated copy and %h on the free one", $time, name, gated, free);
      end
    end
  endtask

  always @(posedge core_clk) begin
    compare("tb_re", 512'(tb_re), 512'(ref_tb_re));
    compare("tb_raddr", 512'(tb_raddr), 512'(ref_tb_raddr));
    compare("tap_valid", 512'(tap_valid), 512'(ref_tap_valid));
    compare("tap_addr", 512'(tap_addr), 512'(ref_tap_addr));
    compare("tap_data", 512'(tap_data), 512'(ref_tap_data));
    compare("tap_timing", 512'(tap_timing), 512'(ref_tap_timing));
    compare("tap_burst_id", 512'(tap_burst_id), 512'(ref_tap_burst_id));
    compare("tap_sent", 512'(tap_sent), 512'(ref_tap_sent));
    compare("tb_rdata", 512'(tb_rdata), 512'(ref_tb_rdata));
  end

  // count the edges of its own clock that each unit gate passes
  always @(posedge quarter_clk) begin
    edges++;
    tap_port_open += int'(dut.unit_clock_enable);
  end

  always @(posedge half_clk) begin
    tap_buffer_open += int'(u_tap_buffer.unit_clock_enable);
  end

  // contents and progress of the burst in flight
  logic [191:0] burst_words [WORDS];
  logic [8:0]   expected_offset;
  logic [7:0]   expected_id;
  int           next_expected;
  int           sent_events;
  int           errors;
  int           ready_mode;
  int           stall_left;
  int           first_quarter;
  int           last_quarter;
  int           quarter_count;
  bit           active;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALL  = 2;

  // step to just after the next edge of a clock, where the bench drives inputs
  task automatic core_edge();
    @(posedge core_clk);
    #0.2;
  endtask

  task automatic half_edge();
    @(posedge half_clk);
    #0.2;
  endtask

  // drive tap_ready just after each quarter edge, as the equalizer does
  always @(posedge quarter_clk) begin
    quarter_count <= quarter_count + 1;
    #0.2;
    case (ready_mode)
      READY_ALWAYS: tap_ready = 1'b1;
      READY_RANDOM: tap_ready = ($urandom_range(99) < 60);
      default: begin
        if (stall_left > 0 && next_expected >= STALL_WORD) begin
          tap_ready  = 1'b0;
          stall_left = stall_left - 1;
        end else begin
          tap_ready = ($urandom_range(99) < 80);
        end
      end
    endcase
  end

  // check every word that moves, and the bus while it waits
  always @(posedge quarter_clk) begin
    if (tap_valid && !active) begin
      $display("tb_bpp_tap_port: ERROR tap_valid outside a burst");
      errors++;
    end
    if (tap_valid) begin
      if (tap_timing !== expected_offset || tap_burst_id !== expected_id) begin
        $display("tb_bpp_tap_port: ERROR word %0d carries timing %0d id %0d, expected %0d and %0d",
                 tap_addr, tap_timing, tap_burst_id, expected_offset, expected_id);
        errors++;
      end
    end
    if (tap_valid && tap_ready) begin
      if (int'(tap_addr) != next_expected) begin
        $display("tb_bpp_tap_port: ERROR word %0d taken, expected %0d", tap_addr, next_expected);
        errors++;
      end
      if (tap_data !== burst_words[tap_addr]) begin
        $display("tb_bpp_tap_port: ERROR word %0d holds %h, expected %h", tap_addr, tap_data, burst_words[tap_addr]);
        errors++;
      end
      if (next_expected == 0) begin
        first_quarter = quarter_count;
      end
      last_quarter  = quarter_count;
      next_expected = next_expected + 1;
    end
    if (tap_sent) begin
      sent_events++;
      if (next_expected != WORDS) begin
        $display("tb_bpp_tap_port: ERROR tap_sent after %0d words", next_expected);
        errors++;
      end
    end
  end

  // write a burst into the buffer from the half clock, as the inverter does
  task automatic fill_buffer();
    for (int w = 0; w < WORDS; w++) begin
      for (int part = 0; part < 6; part++) begin
        burst_words[w][32 * part +: 32] = $urandom();
      end
    end
    for (int w = 0; w < WORDS; w++) begin
      half_edge();
      tb_we    = 1'b1;
      tb_addr  = 8'(w);
      tb_wdata = burst_words[w];
    end
    half_edge();
    tb_we = 1'b0;
  endtask

  // fill, hand over, drain and release one burst
  task automatic run_burst(input int mode, input int hand_off_first);
    int waited;
    fill_buffer();
    next_expected = 0;
    sent_events   = 0;
    ready_mode    = mode;
    stall_left    = (mode == READY_STALL) ? STALL_CYCLES / 4 : 0;
    active        = 1'b1;

    // the two levels rise at unrelated core edges, in either order
    repeat ($urandom_range(7)) core_edge();
    expected_offset = 9'($urandom());
    expected_id     = 8'($urandom());
    if (hand_off_first != 0) begin
      handoff_offset   = expected_offset;
      handoff_burst_id = expected_id;
      handoff_full     = 1'b1;
      repeat ($urandom_range(1, 50)) core_edge();
      tb_full = 1'b1;
    end else begin
      tb_full = 1'b1;
      repeat ($urandom_range(1, 50)) core_edge();
      handoff_offset   = expected_offset;
      handoff_burst_id = expected_id;
      handoff_full     = 1'b1;
    end

    // the port must keep the values it took at the start
    if (mode == READY_STALL) begin
      while (next_expected < STALL_WORD) begin
        core_edge();
      end
      handoff_offset   = ~expected_offset;
      handoff_burst_id = ~expected_id;
    end

    // release both on the core cycle after the quarter edge that shows tap_sent,
    // where the bench's phase still reads 3 until the falling edge
    waited = 0;
    while (sent_events == 0 && waited < BURST_TIMEOUT) begin
      core_edge();
      waited++;
    end
    if (phase != 2'd3) begin
      $display("tb_bpp_tap_port: ERROR tap_sent seen away from a quarter edge");
      errors++;
    end
    tb_full      = 1'b0;
    handoff_full = 1'b0;
    repeat (20) core_edge();
    active = 1'b0;

    if (next_expected != WORDS || sent_events != 1) begin
      $display("tb_bpp_tap_port: ERROR burst ended with %0d words and %0d tap_sent events", next_expected, sent_events);
      errors++;
    end
  endtask

  initial begin
    errors           = 0;
    active           = 1'b0;
    quarter_count    = 0;
    ready_mode       = READY_ALWAYS;
    stall_left       = 0;
    tap_ready        = 1'b0;
    rst_n            = 1'b0;
    tb_full          = 1'b0;
    handoff_full     = 1'b0;
    handoff_offset   = 9'd0;
    handoff_burst_id = 8'd0;
    tb_we            = 1'b0;
    tb_addr          = 8'd0;
    tb_wdata         = '0;

    repeat (40) core_edge();
    @(posedge quarter_clk);
    #0.2;
    rst_n = 1'b1;

    // back-to-back words at the quarter rate
    run_burst(READY_ALWAYS, 1);
    if (last_quarter - first_quarter != WORDS - 1) begin
      $display("tb_bpp_tap_port: ERROR 256 words took %0d quarter cycles", last_quarter - first_quarter + 1);
      errors++;
    end
    $display("tb_bpp_tap_port: burst with tap_ready high, %0d quarter cycles, %0d errors so far",
             last_quarter - first_quarter + 1, errors);

    // random ready, then a long stall in the middle of a burst
    for (int burst = 0; burst < 4; burst++) begin
      run_burst(READY_RANDOM, burst % 2);
      $display("tb_bpp_tap_port: burst with random tap_ready, %0d quarter cycles, %0d errors so far",
               last_quarter - first_quarter + 1, errors);
    end
    run_burst(READY_STALL, 0);
    $display("tb_bpp_tap_port: burst with a stall of %0d core cycles, %0d quarter cycles, %0d errors so far",
             STALL_CYCLES, last_quarter - first_quarter + 1, errors);

    // reset in the middle of a burst, then a clean burst
    fill_buffer();
    next_expected   = 0;
    ready_mode      = READY_RANDOM;
    active          = 1'b1;
    expected_offset = 9'($urandom());
    expected_id     = 8'($urandom());
    handoff_offset   = expected_offset;
    handoff_burst_id = expected_id;
    handoff_full     = 1'b1;
    tb_full          = 1'b1;
    while (next_expected < 77) begin
      core_edge();
    end
    rst_n        = 1'b0;
    tb_full      = 1'b0;
    handoff_full = 1'b0;

    // the bus drops at the first quarter edge in reset and stays low
    @(posedge quarter_clk);
    #0.2;
    active = 1'b0;
    repeat (40) begin
      core_edge();
      if (tap_valid) begin
        $display("tb_bpp_tap_port: ERROR tap_valid high in reset");
        errors++;
      end
    end
    @(posedge quarter_clk);
    #0.2;
    rst_n = 1'b1;
    run_burst(READY_RANDOM, 1);
    $display("tb_bpp_tap_port: burst after a reset in mid-burst, %0d errors so far", errors);

    $display("tb_bpp_tap_port: unit clocks open at %0d of %0d quarter edges (tap port) and %0d half edges (tap buffer)", tap_port_open, edges, tap_buffer_open);
    $display("tb_bpp_tap_port: %0d differences between the gated and the free-running copies", mismatches);
    errors += mismatches;
    if (errors == 0) begin
      $display("tb_bpp_tap_port: PASS");
    end else begin
      $display("tb_bpp_tap_port: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
