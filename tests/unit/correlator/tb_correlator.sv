// Correlator, spectra store and estimate store unit test

module tb_correlator
  import bpp_pkg::*;
;

  logic         core_clk = 1'b0;
  logic         reset_phase_n = 1'b0;
  logic         rst_n = 1'b0;
  logic         half_clk;
  logic [1:0]   phase;

  logic         eng_valid = 1'b0;
  logic         eng_start = 1'b0;
  logic [4:0]   eng_tag = '0;
  logic [63:0]  eng_word = '0;

  logic         x_re;
  logic [7:0]   x_rpair;
  logic [63:0]  x_rdata;
  logic         y_re;
  logic [7:0]   y_rpair;
  logic [63:0]  y_rdata;
  logic         diag_we;
  logic [7:0]   diag_pair;
  logic [63:0]  diag_data;
  logic         est_we;
  logic [7:0]   est_wpair;
  logic [319:0] est_wdata;
  logic         est_corr_re;
  logic [6:0]   est_corr_raddr;
  logic [319:0] est_rdata0;
  logic [319:0] est_rdata1;
  logic         owner_inverter = 1'b0;
  logic         inv_re = 1'b0;
  logic [6:0]   inv_raddr0 = '0;
  logic [6:0]   inv_raddr1 = '0;

  logic         pre_en = 1'b0;
  logic         pre_we = 1'b0;
  logic [7:0]   pre_addr = '0;
  logic [63:0]  pre_wdata = '0;
  logic [63:0]  pre_rdata;
  logic         ifft_start = 1'b0;
  logic         ifft_valid;
  logic         ifft_first;
  logic [15:0]  ifft_a_re;
  logic [15:0]  ifft_a_im;
  logic [15:0]  ifft_b_re;
  logic [15:0]  ifft_b_im;
  logic         est_full;
  logic         diag_done;
  logic         busy;


  // outputs of the free-running copies
  logic [63:0] ref_x_rdata;
  logic [63:0] ref_y_rdata;
  logic ref_x_re;
  logic [7:0] ref_x_rpair;
  logic ref_y_re;
  logic [7:0] ref_y_rpair;
  logic ref_diag_we;
  logic [7:0] ref_diag_pair;
  logic [63:0] ref_diag_data;
  logic ref_est_we;
  logic [7:0] ref_est_wpair;
  logic [319:0] ref_est_wdata;
  logic ref_est_corr_re;
  logic [6:0] ref_est_corr_raddr;
  logic [63:0] ref_pre_rdata;
  logic ref_ifft_valid;
  logic ref_ifft_first;
  logic [15:0] ref_ifft_a_re;
  logic [15:0] ref_ifft_a_im;
  logic [15:0] ref_ifft_b_re;
  logic [15:0] ref_ifft_b_im;
  logic ref_est_full;
  logic ref_diag_done;
  logic ref_busy;
  logic [319:0] ref_est_rdata0;
  logic [319:0] ref_est_rdata1;
  int mismatches = 0;
  int edges = 0;
  int spectra_open = 0;
  int correlator_open = 0;
  int estimate_write_open = 0;

  logic [31:0]  preamble [512];
  logic [63:0]  spectra [14 * 256 * 4];
  logic [319:0] estimate [256 * 4];
  logic [63:0]  diag [256 * 4];
  int           errors = 0;
  int           pair_gap = 0;
  int           est_full_seen = 0;
  int           diag_done_seen = 0;

  always #5 core_clk = ~core_clk;

  bpp_clocks u_clocks (
    .core_clk      (core_clk),
    .reset_phase_n (reset_phase_n),
    .tap_clock_on  (1'b0),
    .test_mode     (1'b0),
    .half_clk      (half_clk),
    .quarter_clk   (),
    .tap_clk       (),
    .phase         (phase),
    .half_next     (),
    .half_now      (),
    .quarter_next  (),
    .quarter_now   ()
  );

  bpp_spectra_store u_spectra (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .eng_valid (eng_valid),
    .eng_start (eng_start),
    .eng_tag   (eng_tag),
    .eng_a_re  (eng_word[15:0]),
    .eng_a_im  (eng_word[31:16]),
    .eng_b_re  (eng_word[47:32]),
    .eng_b_im  (eng_word[63:48]),
    .diag_we   (diag_we),
    .diag_pair (diag_pair),
    .diag_data (diag_data),
    .x_re      (x_re),
    .x_rpair   (x_rpair),
    .x_rdata   (x_rdata),
    .y_re      (y_re),
    .y_rpair   (y_rpair),
    .y_rdata   (y_rdata)
  );

  bpp_correlator u_correlator (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .phase      (phase),
    .eng_valid  (eng_valid),
    .eng_start  (eng_start),
    .eng_tag    (eng_tag),
    .x_re       (x_re),
    .x_rpair    (x_rpair),
    .x_rdata    (x_rdata),
    .y_re       (y_re),
    .y_rpair    (y_rpair),
    .y_rdata    (y_rdata),
    .diag_we    (diag_we),
    .diag_pair  (diag_pair),
    .diag_data  (diag_data),
    .est_we     (est_we),
    .est_wpair  (est_wpair),
    .est_wdata  (est_wdata),
    .est_re     (est_corr_re),
    .est_raddr  (est_corr_raddr),
    .est_rdata0 (est_rdata0),
    .est_rdata1 (est_rdata1),
    .pre_en     (pre_en),
    .pre_we     (pre_we),
    .pre_addr   (pre_addr),
    .pre_wdata  (pre_wdata),
    .pre_rdata  (pre_rdata),
    .ifft_start (ifft_start),
    .ifft_valid (ifft_valid),
    .ifft_first (ifft_first),
    .ifft_a_re  (ifft_a_re),
    .ifft_a_im  (ifft_a_im),
    .ifft_b_re  (ifft_b_re),
    .ifft_b_im  (ifft_b_im),
    .est_full   (est_full),
    .diag_done  (diag_done),
    .busy       (busy)
  );

  bpp_estimate_store u_estimate (
    .core_clk       (core_clk),
    .half_clk       (half_clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .owner_inverter (owner_inverter),
    .wr_en          (est_we),
    .wr_pair        (est_wpair),
    .wr_data        (est_wdata),
    .corr_re        (est_corr_re),
    .corr_raddr     (est_corr_raddr),
    .inv_re         (inv_re),
    .inv_raddr0     (inv_raddr0),
    .inv_raddr1     (inv_raddr1),
    .rdata0         (est_rdata0),
    .rdata1         (est_rdata1)
  );

  // Free-running copies, with every gate opened by test_mode, take the same
  // inputs as the gated units.

  bpp_spectra_store r_spectra (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_mode (1'b1),
    .eng_valid (eng_valid),
    .eng_start (eng_start),
    .eng_tag   (eng_tag),
    .eng_a_re  (eng_word[15:0]),
    .eng_a_im  (eng_word[31:16]),
    .eng_b_re  (eng_word[47:32]),
    .eng_b_im  (eng_word[63:48]),
    .diag_we   (diag_we),
    .diag_pair (diag_pair),
    .diag_data (diag_data),
    .x_re      (x_re),
    .x_rpair   (x_rpair),
    .x_rdata   (ref_x_rdata),
    .y_re      (y_re),
    .y_rpair   (y_rpair),
    .y_rdata   (ref_y_rdata)
  );

  bpp_correlator r_correlator (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (1'b1),
    .phase      (phase),
    .eng_valid  (eng_valid),
    .eng_start  (eng_start),
    .eng_tag    (eng_tag),
    .x_re       (ref_x_re),
    .x_rpair    (ref_x_rpair),
    .x_rdata    (x_rdata),
    .y_re       (ref_y_re),
    .y_rpair    (ref_y_rpair),
    .y_rdata    (y_rdata),
    .diag_we    (ref_diag_we),
    .diag_pair  (ref_diag_pair),
    .diag_data  (ref_diag_data),
    .est_we     (ref_est_we),
    .est_wpair  (ref_est_wpair),
    .est_wdata  (ref_est_wdata),
    .est_re     (ref_est_corr_re),
    .est_raddr  (ref_est_corr_raddr),
    .est_rdata0 (est_rdata0),
    .est_rdata1 (est_rdata1),
    .pre_en     (pre_en),
    .pre_we     (pre_we),
    .pre_addr   (pre_addr),
    .pre_wdata  (pre_wdata),
    .pre_rdata  (ref_pre_rdata),
    .ifft_start (ifft_start),
    .ifft_valid (ref_ifft_valid),
    .ifft_first (ref_ifft_first),
    .ifft_a_re  (ref_ifft_a_re),
    .ifft_a_im  (ref_ifft_a_im),
    .ifft_b_re  (ref_ifft_b_re),
    .ifft_b_im  (ref_ifft_b_im),
    .est_full   (ref_est_full),
    .diag_done  (ref_diag_done),
    .busy       (ref_busy)
  );

  bpp_estimate_store r_estimate (
    .core_clk       (core_clk),
    .half_clk       (half_clk),
    .rst_n          (rst_n),
    .test_mode      (1'b1),
    .owner_inverter (owner_inverter),
    .wr_en          (est_we),
    .wr_pair        (est_wpair),
    .wr_data        (est_wdata),
    .corr_re        (est_corr_re),
    .corr_raddr     (est_corr_raddr),
    .inv_re         (inv_re),
    .inv_raddr0     (inv_raddr0),
    .inv_raddr1     (inv_raddr1),
    .rdata0         (ref_est_rdata0),
    .rdata1         (ref_est_rdata1)
  );

  // compare every output of the gated and the free-running copies at every edge
  task automatic compare(input string name, input logic [511:0] gated, input logic [511:0] free);
    if (gated !== free) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("tb_correlator: FAIL %0t: %s is %h on the gated copy and %h on the free one", $time, name, gated, free);
      end
    end
  endtask

  always @(posedge core_clk) begin
    compare("x_rdata", 512'(x_rdata), 512'(ref_x_rdata));
    compare("y_rdata", 512'(y_rdata), 512'(ref_y_rdata));
    compare("x_re", 512'(x_re), 512'(ref_x_re));
    compare("x_rpair", 512'(x_rpair), 512'(ref_x_rpair));
    compare("y_re", 512'(y_re), 512'(ref_y_re));
    compare("y_rpair", 512'(y_rpair), 512'(ref_y_rpair));
    compare("diag_we", 512'(diag_we), 512'(ref_diag_we));
    compare("diag_pair", 512'(diag_pair), 512'(ref_diag_pair));
    compare("diag_data", 512'(diag_data), 512'(ref_diag_data));
    compare("est_we", 512'(est_we), 512'(ref_est_we));
    compare("est_wpair", 512'(est_wpair), 512'(ref_est_wpair));
    compare("est_wdata", 512'(est_wdata), 512'(ref_est_wdata));
    compare("est_corr_re", 512'(est_corr_re), 512'(ref_est_corr_re));
    compare("est_corr_raddr", 512'(est_corr_raddr), 512'(ref_est_corr_raddr));
    compare("pre_rdata", 512'(pre_rdata), 512'(ref_pre_rdata));
    compare("ifft_valid", 512'(ifft_valid), 512'(ref_ifft_valid));
    compare("ifft_first", 512'(ifft_first), 512'(ref_ifft_first));
    compare("ifft_a_re", 512'(ifft_a_re), 512'(ref_ifft_a_re));
    compare("ifft_a_im", 512'(ifft_a_im), 512'(ref_ifft_a_im));
    compare("ifft_b_re", 512'(ifft_b_re), 512'(ref_ifft_b_re));
    compare("ifft_b_im", 512'(ifft_b_im), 512'(ref_ifft_b_im));
    compare("est_full", 512'(est_full), 512'(ref_est_full));
    compare("diag_done", 512'(diag_done), 512'(ref_diag_done));
    compare("busy", 512'(busy), 512'(ref_busy));
    compare("est_rdata0", 512'(est_rdata0), 512'(ref_est_rdata0));
    compare("est_rdata1", 512'(est_rdata1), 512'(ref_est_rdata1));
  end

  // count the edges that each unit gate passes
  always @(posedge core_clk) begin
    edges++;
    spectra_open += int'(u_spectra.unit_clock_enable);
    correlator_open += int'(u_correlator.unit_clock_enable);
    estimate_write_open += int'(u_estimate.unit_clock_enable);
  end

  always @(posedge core_clk) begin
    if (est_full) begin
      est_full_seen++;
    end
    if (diag_done) begin
      diag_done_seen++;
    end
  end

  task automatic fail(input string message);
    if (errors < 20) begin
      $display("tb_correlator: FAIL %s", message);
    end
    errors++;
  endtask

  // write the preamble table through the loader port and read two words back
  task automatic load_preamble(input string case_dir);
    logic [63:0] word;
    $readmemh({case_dir, "/preamble.hex"}, preamble);
    for (int w = 0; w < 256; w++) begin
      @(negedge core_clk);
      pre_en    = 1'b1;
      pre_we    = 1'b1;
      pre_addr  = 8'(w);
      pre_wdata = {preamble[2 * w + 1], preamble[2 * w]};
    end
    for (int w = 0; w < 256; w += 85) begin
      @(negedge core_clk);
      pre_en   = 1'b1;
      pre_we   = 1'b0;
      pre_addr = 8'(w);
      @(negedge core_clk);
      pre_en = 1'b0;
      repeat (2) @(negedge core_clk);
      word = {preamble[2 * w + 1], preamble[2 * w]};
      if (pre_rdata !== word) begin
        fail($sformatf("preamble word %0d read %h, expected %h", w, pre_rdata, word));
      end
    end
    @(negedge core_clk);
    pre_en = 1'b0;
  endtask

  // play the forward spectra of one burst as the engine output, X0 Y0 ... Y6,
  // with the idle cycles that the engine input has after each Y block
  task automatic play_spectra(input int burst);
    for (int block = 0; block < 14; block++) begin
      for (int p = 0; p < 256; p++) begin
        @(negedge core_clk);
        eng_valid = 1'b1;
        eng_start = (p == 0);
        eng_tag   = {1'b0, block[0], 3'(block / 2)};
        eng_word  = spectra[(14 * burst + block) * 256 + p];
      end
      if (block % 2 == 1 && block < 13) begin
        for (int t = 0; t < pair_gap; t++) begin
          @(negedge core_clk);
          eng_valid = 1'b0;
          eng_start = 1'b0;
          eng_word  = {4{16'(t)}};
        end
      end
    end
    @(negedge core_clk);
    eng_valid = 1'b0;
    eng_start = 1'b0;
  endtask

  // read every estimate address through the inverter port
  task automatic check_estimate(input int burst);
    logic [7:0] pair0;
    logic [7:0] pair1;
    // change the owner away from the clock edge that the inverse check ended on
    @(negedge core_clk);
    owner_inverter = 1'b1;
    for (int a = 0; a < 128; a++) begin
      while (phase != 2'd1 && phase != 2'd3) begin
        @(negedge core_clk);
      end
      inv_re     = 1'b1;
      inv_raddr0 = 7'(a);
      inv_raddr1 = 7'(a);
      @(negedge core_clk);
      @(negedge core_clk);
      inv_re = 1'b0;
      @(negedge core_clk);
      @(negedge core_clk);
      @(negedge core_clk);
      pair0 = {7'(a), a[6]};
      pair1 = {7'(a), ~a[6]};
      if (est_rdata0 !== estimate[256 * burst + pair0]) begin
        fail($sformatf("estimate pair %0d: %h, expected %h", pair0, est_rdata0, estimate[256 * burst + pair0]));
      end
      if (est_rdata1 !== estimate[256 * burst + pair1]) begin
        fail($sformatf("estimate pair %0d: %h, expected %h", pair1, est_rdata1, estimate[256 * burst + pair1]));
      end
    end
    owner_inverter = 1'b0;
  endtask

  // start the inverse transform input and check it against the diagonal sums
  task automatic check_ifft_input(input int burst);
    int n;
    int timeout;
    logic [63:0] word;
    @(negedge core_clk);
    ifft_start = 1'b1;
    @(negedge core_clk);
    ifft_start = 1'b0;
    n = 0;
    timeout = 0;
    while (n < 256 && timeout < 400) begin
      @(posedge core_clk);
      timeout++;
      if (ifft_valid) begin
        word = diag[256 * burst + bitrev8(8'(n))];
        if ({ifft_b_im, ifft_b_re, ifft_a_im, ifft_a_re} !== word) begin
          fail($sformatf("inverse input %0d: %h, expected %h", n,
                         {ifft_b_im, ifft_b_re, ifft_a_im, ifft_a_re}, word));
        end
        if (ifft_first !== (n == 0)) begin
          fail($sformatf("inverse input %0d: first %0d", n, ifft_first));
        end
        n++;
      end
    end
    if (n != 256) begin
      fail($sformatf("inverse input gave %0d pairs", n));
    end
  endtask

  task automatic run_burst(input string case_dir, input int burst, input int lead);
    int timeout;
    $display("tb_correlator: %s burst %0d, engine output starts after %0d cycles", case_dir, burst, lead);
    repeat (lead) @(negedge core_clk);
    est_full_seen  = 0;
    diag_done_seen = 0;
    play_spectra(burst);
    timeout = 0;
    while (diag_done_seen == 0 && timeout < 600) begin
      @(negedge core_clk);
      timeout++;
    end
    if (est_full_seen != 1 || diag_done_seen != 1) begin
      fail($sformatf("est_full %0d diag_done %0d", est_full_seen, diag_done_seen));
    end
    $display("tb_correlator: diagonal done %0d cycles after the last engine output", timeout);
    check_ifft_input(burst);
    check_estimate(burst);
    repeat (8) @(negedge core_clk);
    if (busy) begin
      fail("busy after the burst");
    end
  endtask

  task automatic run_case(input string case_dir, input int bursts);
    load_preamble(case_dir);
    $readmemh({case_dir, "/spectra.hex"}, spectra);
    $readmemh({case_dir, "/estimate.hex"}, estimate);
    $readmemh({case_dir, "/diag.hex"}, diag);
    for (int b = 0; b < bursts; b++) begin
      run_burst(case_dir, b, $urandom_range(3, 0));
    end
  endtask

  initial begin
    // A block pair starts every 768 cycles at one lane and every 512 at two.
    pair_gap = (BIN_LANES == 1) ? 256 : 0;
    void'($value$plusargs("pair_gap=%d", pair_gap));
    $display("tb_correlator: %0d bin lanes, %0d idle cycles after each Y block", BIN_LANES, pair_gap);

    repeat (3) @(negedge core_clk);
    reset_phase_n = 1'b1;
    repeat (9) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (3) @(negedge core_clk);

    run_case("tests/cases/workload", 4);
    run_case("tests/cases/singular", 2);
    run_case("tests/cases/channel", 2);

    $display("tb_correlator: unit clocks open at edges: spectra %0d correlator %0d estimate_write %0d, of %0d", spectra_open, correlator_open, estimate_write_open, edges);
    $display("tb_correlator: %0d differences between the gated and the free-running copies", mismatches);
    errors += mismatches;
    if (errors == 0) begin
      $display("tb_correlator: PASS");
    end else begin
      $display("tb_correlator: FAIL with %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
