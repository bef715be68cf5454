// Peak search unit test

module tb_peak
  import bpp_pkg::*;
;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         eng_valid = 1'b0;
  logic         eng_start = 1'b0;
  logic [4:0]   eng_tag = '0;
  logic [63:0]  eng_word = '0;
  logic [7:0]   burst_id = '0;
  logic         handoff_clear = 1'b0;

  logic         timing_valid;
  logic [8:0]   timing_offset;
  logic [15:0]  timing_metric;
  logic [7:0]   timing_burst_id;
  logic         handoff_full;
  logic [8:0]   handoff_offset;
  logic [7:0]   handoff_burst_id;
  logic         peak_done;
  logic         busy;


  // outputs of the free-running copies
  logic ref_timing_valid;
  logic [8:0] ref_timing_offset;
  logic [15:0] ref_timing_metric;
  logic [7:0] ref_timing_burst_id;
  logic ref_handoff_full;
  logic [8:0] ref_handoff_offset;
  logic [7:0] ref_handoff_burst_id;
  logic ref_peak_done;
  logic ref_busy;
  int mismatches = 0;
  int edges = 0;
  int peak_open = 0;

  logic [63:0]  block [256];
  logic [63:0]  ifft [256 * 4];
  logic [31:0]  timing [4];
  int           errors = 0;
  int           results = 0;

  always #5 clk = ~clk;

  bpp_peak u_peak (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .eng_valid        (eng_valid),
    .eng_start        (eng_start),
    .eng_tag          (eng_tag),
    .eng_a_re         (eng_word[15:0]),
    .eng_a_im         (eng_word[31:16]),
    .eng_b_re         (eng_word[47:32]),
    .eng_b_im         (eng_word[63:48]),
    .burst_id         (burst_id),
    .timing_valid     (timing_valid),
    .timing_offset    (timing_offset),
    .timing_metric    (timing_metric),
    .timing_burst_id  (timing_burst_id),
    .handoff_full     (handoff_full),
    .handoff_offset   (handoff_offset),
    .handoff_burst_id (handoff_burst_id),
    .handoff_clear    (handoff_clear),
    .peak_done        (peak_done),
    .busy             (busy)
  );

  // Free-running copies, with every gate opened by test_mode, take the same
  // inputs as the gated units.

  bpp_peak r_peak (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b1),
    .eng_valid        (eng_valid),
    .eng_start        (eng_start),
    .eng_tag          (eng_tag),
    .eng_a_re         (eng_word[15:0]),
    .eng_a_im         (eng_word[31:16]),
    .eng_b_re         (eng_word[47:32]),
    .eng_b_im         (eng_word[63:48]),
    .burst_id         (burst_id),
    .timing_valid     (ref_timing_valid),
    .timing_offset    (ref_timing_offset),
    .timing_metric    (ref_timing_metric),
    .timing_burst_id  (ref_timing_burst_id),
    .handoff_full     (ref_handoff_full),
    .handoff_offset   (ref_handoff_offset),
    .handoff_burst_id (ref_handoff_burst_id),
    .handoff_clear    (handoff_clear),
    .peak_done        (ref_peak_done),
    .busy             (ref_busy)
  );

  // compare every output of the gated and the free-running copies at every edge
  task automatic compare(input string name, input logic [511:0] gated, input logic [511:0] free);
    if (gated !== free) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("tb_peak: FAIL %0t: %s is %h on the gated copy and %h on the free one", $time, name, gated, free);
      end
    end
  endtask

  always @(posedge clk) begin
    compare("timing_valid", 512'(timing_valid), 512'(ref_timing_valid));
    compare("timing_offset", 512'(timing_offset), 512'(ref_timing_offset));
    compare("timing_metric", 512'(timing_metric), 512'(ref_timing_metric));
    compare("timing_burst_id", 512'(timing_burst_id), 512'(ref_timing_burst_id));
    compare("handoff_full", 512'(handoff_full), 512'(ref_handoff_full));
    compare("handoff_offset", 512'(handoff_offset), 512'(ref_handoff_offset));
    compare("handoff_burst_id", 512'(handoff_burst_id), 512'(ref_handoff_burst_id));
    compare("peak_done", 512'(peak_done), 512'(ref_peak_done));
    compare("busy", 512'(busy), 512'(ref_busy));
  end

  // count the edges that each unit gate passes
  always @(posedge clk) begin
    edges++;
    peak_open += int'(u_peak.unit_clock_enable);
  end

  always @(posedge clk) begin
    if (timing_valid) begin
      results++;
    end
  end

  task automatic fail(input string message);
    $display("tb_peak: FAIL %s", message);
    errors++;
  endtask

  // search the block in natural order, first maximum wins
  task automatic reference(output int offset, output logic [15:0] metric);
    longint best;
    longint magnitude;
    logic signed [15:0] re;
    logic signed [15:0] im;
    int k;
    best = -1;
    offset = 0;
    for (int n = 0; n < 512; n++) begin
      for (int p = 0; p < 256; p++) begin
        k = bitrev8(8'(p));
        if (k == n % 256) begin
          re = (n < 256) ? block[p][15:0] : block[p][47:32];
          im = (n < 256) ? block[p][31:16] : block[p][63:48];
          magnitude = longint'(re) * re + longint'(im) * im;
          if (magnitude > best) begin
            best = magnitude;
            offset = n;
          end
        end
      end
    end
    metric = ((best >>> 8) > 65535) ? 16'hFFFF : 16'(best >>> 8);
  endtask

  // play one inverse block, with a forward block after it that must be ignored
  task automatic run_block(input string name, input logic [7:0] id, input int expect_offset,
                           input logic [15:0] expect_metric);
    int timeout;
    int results_before;
    results_before = results;
    burst_id = id;
    for (int p = 0; p < 256; p++) begin
      @(negedge clk);
      eng_valid = 1'b1;
      eng_start = (p == 0);
      eng_tag   = 5'b10000;
      eng_word  = block[p];
    end
    for (int p = 0; p < 256; p++) begin
      @(negedge clk);
      eng_valid = 1'b1;
      eng_start = (p == 0);
      eng_tag   = 5'b00001;
      eng_word  = {4{16'sh7FFF}};
    end
    @(negedge clk);
    eng_valid = 1'b0;
    timeout = 0;
    while (busy && timeout < 20) begin
      @(negedge clk);
      timeout++;
    end
    if (results != results_before + 1) begin
      fail($sformatf("%s: %0d results", name, results - results_before));
    end
    if (timing_offset !== 9'(expect_offset) || timing_metric !== expect_metric
        || timing_burst_id !== id) begin
      fail($sformatf("%s: offset %0d metric %0d id %h, expected %0d %0d %h", name, timing_offset,
                     timing_metric, timing_burst_id, expect_offset, expect_metric, id));
    end
    if (!handoff_full || handoff_offset !== 9'(expect_offset) || handoff_burst_id !== id) begin
      fail($sformatf("%s: hand-off full %0d offset %0d id %h", name, handoff_full, handoff_offset,
                     handoff_burst_id));
    end
    $display("tb_peak: %s offset %0d metric %0d", name, timing_offset, timing_metric);

    // free the hand-off register
    @(negedge clk);
    handoff_clear = 1'b1;
    @(negedge clk);
    handoff_clear = 1'b0;
    if (handoff_full) begin
      fail($sformatf("%s: hand-off still full", name));
    end
  endtask

  // place one time sample at natural offset n
  task automatic put(input int n, input logic [15:0] re, input logic [15:0] im);
    for (int p = 0; p < 256; p++) begin
      if (bitrev8(8'(p)) == n % 256) begin
        if (n < 256) begin
          block[p][31:0] = {im, re};
        end else begin
          block[p][63:32] = {im, re};
        end
      end
    end
  endtask

  task automatic run_case(input string case_dir, input int bursts);
    int offset;
    logic [15:0] metric;
    $readmemh({case_dir, "/ifft.hex"}, ifft);
    $readmemh({case_dir, "/timing.hex"}, timing);
    for (int b = 0; b < bursts; b++) begin
      for (int p = 0; p < 256; p++) begin
        block[p] = ifft[256 * b + p];
      end
      reference(offset, metric);
      if (offset != int'(timing[b][24:16]) || metric !== timing[b][15:0]) begin
        fail($sformatf("bench reference %0d %0d disagrees with the model %h", offset, metric, timing[b]));
      end
      run_block($sformatf("%s burst %0d", case_dir, b), 8'(b + 1), timing[b][24:16], timing[b][15:0]);
    end
  endtask

  initial begin
    int offset;
    logic [15:0] metric;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    run_case("tests/cases/workload", 4);
    run_case("tests/cases/channel", 2);
    run_case("tests/cases/singular", 2);
    run_case("tests/cases/ideal", 1);

    // all zero, offset 0 wins
    for (int p = 0; p < 256; p++) begin
      block[p] = '0;
    end
    run_block("zero block", 8'hA0, 0, 16'd0);

    // equal maxima at 300, 45 and 301: the lowest offset wins
    put(300, 16'sd1000, -16'sd2000);
    put(45, -16'sd2000, 16'sd1000);
    put(301, 16'sd2000, 16'sd1000);
    reference(offset, metric);
    run_block("tie across lanes", 8'hA1, 45, metric);

    // equal maxima at k and k + 256 of one pair
    put(45, 16'sd0, 16'sd0);
    put(300, 16'sd0, 16'sd0);
    put(301, 16'sd0, 16'sd0);
    put(7, 16'sd3000, 16'sd0);
    put(263, 16'sd0, -16'sd3000);
    reference(offset, metric);
    run_block("tie within a pair", 8'hA2, 7, metric);

    // largest magnitude saturates the metric
    put(400, -16'sd32768, -16'sd32768);
    put(401, -16'sd32768, -16'sd32768);
    run_block("full scale", 8'hA3, 400, 16'hFFFF);

    // random blocks
    for (int r = 0; r < 6; r++) begin
      for (int p = 0; p < 256; p++) begin
        block[p] = {$urandom(), $urandom()};
        if (r >= 3) begin
          block[p] = block[p] & 64'h00FF_00FF_00FF_00FF;
        end
      end
      reference(offset, metric);
      run_block($sformatf("random block %0d", r), 8'(r), offset, metric);
    end

    $display("tb_peak: unit clocks open at edges: peak %0d, of %0d", peak_open, edges);
    $display("tb_peak: %0d differences between the gated and the free-running copies", mismatches);
    errors += mismatches;
    if (errors == 0) begin
      $display("tb_peak: PASS");
    end else begin
      $display("tb_peak: FAIL with %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
