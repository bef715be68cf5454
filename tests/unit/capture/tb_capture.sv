// Capture and sample store unit test

module tb_capture
  import bpp_pkg::*;
;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rx_valid = 1'b0;
  logic [255:0] rx_data = '0;
  logic [7:0]   rx_burst_id = '0;
  logic         burst_window = 1'b0;
  logic         enable = 1'b0;
  logic         pass_start = 1'b0;
  logic         pass_bank = 1'b0;

  logic         wr_en;
  logic         wr_bank;
  logic [7:0]   wr_addr;
  logic [255:0] wr_data;
  logic [1:0]   bank0_state;
  logic [1:0]   bank1_state;
  logic         head_full;
  logic         head_bank;
  logic [7:0]   head_burst_id;
  logic         drop_full;
  logic         drop_short;
  logic         pass_done;
  logic         busy;
  logic         smp_valid;
  logic         smp_first;
  logic         smp_pol;
  logic [2:0]   smp_block;
  logic [15:0]  smp_a_re;
  logic [15:0]  smp_a_im;
  logic [15:0]  smp_b_re;
  logic [15:0]  smp_b_im;

  // outputs of the free-running copies
  logic         ref_wr_en;
  logic         ref_wr_bank;
  logic [7:0]   ref_wr_addr;
  logic [255:0] ref_wr_data;
  logic [1:0]   ref_bank0_state;
  logic [1:0]   ref_bank1_state;
  logic         ref_head_full;
  logic         ref_head_bank;
  logic [7:0]   ref_head_burst_id;
  logic         ref_drop_full;
  logic         ref_drop_short;
  logic         ref_pass_done;
  logic         ref_busy;
  logic         ref_smp_valid;
  logic         ref_smp_first;
  logic         ref_smp_pol;
  logic [2:0]   ref_smp_block;
  logic [15:0]  ref_smp_a_re;
  logic [15:0]  ref_smp_a_im;
  logic [15:0]  ref_smp_b_re;
  logic [15:0]  ref_smp_b_im;
  int           mismatches = 0;
  int           edges = 0;
  int           capture_open = 0;
  int           store_open = 0;

  logic [255:0] beats [1024];
  int           errors = 0;
  int           drop_full_count = 0;
  int           drop_short_count = 0;

  always #5 clk = ~clk;

  bpp_capture u_capture (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data),
    .rx_burst_id   (rx_burst_id),
    .burst_window  (burst_window),
    .enable        (enable),
    .bank_take     (pass_start),
    .bank_release  (pass_done),
    .wr_en         (wr_en),
    .wr_bank       (wr_bank),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .bank0_state   (bank0_state),
    .bank1_state   (bank1_state),
    .head_full     (head_full),
    .head_bank     (head_bank),
    .head_burst_id (head_burst_id),
    .drop_full     (drop_full),
    .drop_short    (drop_short)
  );

  bpp_sample_store u_store (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .wr_en      (wr_en),
    .wr_bank    (wr_bank),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .pass_start (pass_start),
    .pass_bank  (pass_bank),
    .pass_done  (pass_done),
    .busy       (busy),
    .smp_valid  (smp_valid),
    .smp_first  (smp_first),
    .smp_pol    (smp_pol),
    .smp_block  (smp_block),
    .smp_a_re   (smp_a_re),
    .smp_a_im   (smp_a_im),
    .smp_b_re   (smp_b_re),
    .smp_b_im   (smp_b_im)
  );

  // Free-running copies, with every gate opened by test_mode, take the same
  // inputs as the gated units.
  bpp_capture r_capture (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b1),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data),
    .rx_burst_id   (rx_burst_id),
    .burst_window  (burst_window),
    .enable        (enable),
    .bank_take     (pass_start),
    .bank_release  (pass_done),
    .wr_en         (ref_wr_en),
    .wr_bank       (ref_wr_bank),
    .wr_addr       (ref_wr_addr),
    .wr_data       (ref_wr_data),
    .bank0_state   (ref_bank0_state),
    .bank1_state   (ref_bank1_state),
    .head_full     (ref_head_full),
    .head_bank     (ref_head_bank),
    .head_burst_id (ref_head_burst_id),
    .drop_full     (ref_drop_full),
    .drop_short    (ref_drop_short)
  );

  bpp_sample_store r_store (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b1),
    .wr_en      (wr_en),
    .wr_bank    (wr_bank),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .pass_start (pass_start),
    .pass_bank  (pass_bank),
    .pass_done  (ref_pass_done),
    .busy       (ref_busy),
    .smp_valid  (ref_smp_valid),
    .smp_first  (ref_smp_first),
    .smp_pol    (ref_smp_pol),
    .smp_block  (ref_smp_block),
    .smp_a_re   (ref_smp_a_re),
    .smp_a_im   (ref_smp_a_im),
    .smp_b_re   (ref_smp_b_re),
    .smp_b_im   (ref_smp_b_im)
  );

  // compare every output of the gated and the free-running copies at every edge
  task automatic compare(input string name, input logic [255:0] gated, input logic [255:0] free);
    if (gated !== free) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("tb_capture: FAIL %0t: %s is %h on the gated copy and %h on the free one", $time, name, gated, free);
      end
    end
  endtask

  // count the edges that each unit gate passes
  always @(posedge clk) begin
    edges++;
    capture_open += int'(u_capture.unit_clock_enable);
    store_open   += int'(u_store.unit_clock_enable);
  end

  always @(posedge clk) begin
    compare("wr_en", 256'(wr_en), 256'(ref_wr_en));
    compare("wr_bank", 256'(wr_bank), 256'(ref_wr_bank));
    compare("wr_addr", 256'(wr_addr), 256'(ref_wr_addr));
    compare("wr_data", wr_data, ref_wr_data);
    compare("bank0_state", 256'(bank0_state), 256'(ref_bank0_state));
    compare("bank1_state", 256'(bank1_state), 256'(ref_bank1_state));
    compare("head_full", 256'(head_full), 256'(ref_head_full));
    compare("head_bank", 256'(head_bank), 256'(ref_head_bank));
    compare("head_burst_id", 256'(head_burst_id), 256'(ref_head_burst_id));
    compare("drop_full", 256'(drop_full), 256'(ref_drop_full));
    compare("drop_short", 256'(drop_short), 256'(ref_drop_short));
    compare("pass_done", 256'(pass_done), 256'(ref_pass_done));
    compare("busy", 256'(busy), 256'(ref_busy));
    compare("smp_valid", 256'(smp_valid), 256'(ref_smp_valid));
    compare("smp_first", 256'(smp_first), 256'(ref_smp_first));
    compare("smp_pol", 256'(smp_pol), 256'(ref_smp_pol));
    compare("smp_block", 256'(smp_block), 256'(ref_smp_block));
    compare("smp_a", 256'({smp_a_im, smp_a_re}), 256'({ref_smp_a_im, ref_smp_a_re}));
    compare("smp_b", 256'({smp_b_im, smp_b_re}), 256'({ref_smp_b_im, ref_smp_b_re}));
  end

  always @(posedge clk) begin
    if (drop_full) begin
      drop_full_count++;
    end
    if (drop_short) begin
      drop_short_count++;
    end
  end

  task automatic fail(input string message);
    $display("tb_capture: FAIL %s", message);
    errors++;
  endtask

  task automatic check_states(input logic [1:0] state0, input logic [1:0] state1, input string step);
    if (bank0_state !== state0 || bank1_state !== state1) begin
      fail($sformatf("%s: bank states %0d %0d, expected %0d %0d", step, bank0_state, bank1_state,
                     state0, state1));
    end
  endtask

  // send one burst: window up, `count` valid beats with random gaps, window down
  task automatic send_burst(input int first_beat, input int count, input logic [7:0] id, input int gap_percent);
    int sent;
    sent = 0;
    @(negedge clk);
    burst_window = 1'b1;
    rx_burst_id  = id;
    while (sent < count) begin
      if ($urandom_range(99) < gap_percent) begin
        rx_valid = 1'b0;
        rx_data  = {8{$urandom()}};
      end else begin
        rx_valid = 1'b1;
        rx_data  = beats[first_beat + sent];
        sent++;
      end
      @(negedge clk);
      rx_burst_id = $urandom();
    end
    rx_valid = 1'b1;
    rx_data  = {8{$urandom()}};
    repeat (3) @(negedge clk);
    rx_valid     = 1'b0;
    burst_window = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  function automatic logic [15:0] scaled(input logic [7:0] value);
    return {value[7], value, 7'd0};
  endfunction

  // run one pass on the head bank and check every sample against the burst
  task automatic run_pass(input int first_beat, input logic expect_bank);
    int count;
    int timeout;
    logic [31:0] expect_a;
    logic [31:0] expect_b;
    int block;
    int t;
    int n;
    logic pol;
    int block_start [14];
    int expect_start;
    if (!head_full || head_bank !== expect_bank) begin
      fail($sformatf("head bank %0d full %0d, expected bank %0d", head_bank, head_full, expect_bank));
    end
    @(negedge clk);
    pass_start = 1'b1;
    pass_bank  = head_bank;
    @(negedge clk);
    pass_start = 1'b0;
    count   = 0;
    timeout = 0;
    while (!pass_done && timeout < 8000) begin
      @(posedge clk);
      timeout++;
      if (smp_valid) begin
        block = count / 256;
        t     = count % 256;
        pol   = block[0];
        n     = 256 * (block / 2) + t;
        expect_a = {scaled(beats[first_beat + n / 8][16 * (8 * pol + n % 8) + 8 +: 8]),
                    scaled(beats[first_beat + n / 8][16 * (8 * pol + n % 8) +: 8])};
        n = n + 256;
        expect_b = {scaled(beats[first_beat + n / 8][16 * (8 * pol + n % 8) + 8 +: 8]),
                    scaled(beats[first_beat + n / 8][16 * (8 * pol + n % 8) +: 8])};
        if ({smp_a_im, smp_a_re} !== expect_a || {smp_b_im, smp_b_re} !== expect_b) begin
          fail($sformatf("block %0d cycle %0d: A %h B %h, expected %h %h", block, t,
                         {smp_a_im, smp_a_re}, {smp_b_im, smp_b_re}, expect_a, expect_b));
        end
        if (smp_first !== (t == 0) || smp_pol !== pol || smp_block !== 3'(block / 2)) begin
          fail($sformatf("block %0d cycle %0d: first %0d pol %0d block %0d", block, t, smp_first,
                         smp_pol, smp_block));
        end
        if (t == 0) begin
          block_start[block] = timeout;
        end
        count++;
      end
    end
    if (count != 14 * 256) begin
      fail($sformatf("pass gave %0d samples, expected %0d", count, 14 * 256));
    end

    // check the pace: Y right after X, a block pair every 768 cycles at one lane
    for (int block = 1; block < 14 && count == 14 * 256; block++) begin
      expect_start = block_start[block - 1] + 256;
      if (block % 2 == 0 && BIN_LANES == 1) begin
        expect_start += 256;
      end
      if (block_start[block] != expect_start) begin
        fail($sformatf("block %0d starts at cycle %0d, expected %0d", block, block_start[block], expect_start));
      end
    end
    $display("tb_capture: pass on bank %0d gave %0d cycles of samples in %0d cycles, Y6 from cycle %0d",
             expect_bank, count, timeout, block_start[13]);
  endtask

  initial begin
    $readmemh("tests/cases/workload/rx.hex", beats);

    // hold the window high across reset release and enable
    burst_window = 1'b1;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    enable = 1'b1;
    repeat (5) @(negedge clk);
    check_states(2'd0, 2'd0, "window high at enable");
    burst_window = 1'b0;
    repeat (3) @(negedge clk);

    $display("tb_capture: two full bursts fill both banks");
    send_burst(0, 256, 8'h10, 30);
    check_states(2'd2, 2'd0, "first burst");
    send_burst(256, 256, 8'h11, 0);
    check_states(2'd2, 2'd2, "second burst");
    if (head_burst_id !== 8'h10) begin
      fail($sformatf("head burst id %h", head_burst_id));
    end

    $display("tb_capture: a third burst finds no free bank");
    send_burst(0, 256, 8'h12, 10);
    if (drop_full_count != 1) begin
      fail($sformatf("drop_full count %0d", drop_full_count));
    end

    $display("tb_capture: read bank 0, then bank 1");
    run_pass(0, 1'b0);
    repeat (2) @(negedge clk);
    check_states(2'd0, 2'd2, "after first pass");
    if (head_burst_id !== 8'h11) begin
      fail($sformatf("head burst id %h after first pass", head_burst_id));
    end

    $display("tb_capture: a short burst returns its bank");
    send_burst(0, 100, 8'h13, 20);
    check_states(2'd0, 2'd2, "short burst");
    if (drop_short_count != 1) begin
      fail($sformatf("drop_short count %0d", drop_short_count));
    end

    $display("tb_capture: bank 0 refills while bank 1 waits, bank 1 is still read first");
    send_burst(512, 256, 8'h14, 5);
    check_states(2'd2, 2'd2, "refill");
    run_pass(256, 1'b1);
    run_pass(512, 1'b0);
    repeat (2) @(negedge clk);
    check_states(2'd0, 2'd0, "all read");

    $display("tb_capture: disabled capture takes no burst");
    enable = 1'b0;
    send_burst(0, 256, 8'h15, 0);
    check_states(2'd0, 2'd0, "disabled");

    $display("tb_capture: unit clocks open at %0d (capture) and %0d (sample store) of %0d edges",
             capture_open, store_open, edges);
    $display("tb_capture: %0d differences between the gated and the free-running copies", mismatches);
    errors += mismatches;
    if (errors == 0) begin
      $display("tb_capture: PASS");
    end else begin
      $display("tb_capture: FAIL with %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
