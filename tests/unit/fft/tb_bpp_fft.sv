// Transform engine unit testbench

module tb_bpp_fft;

  import bpp_pkg::*;

  localparam int MAX_CYCLES = 20000;
  localparam int MAX_BEATS = 8192;

  logic               clk;
  logic               rst_n;
  logic               in_valid;
  logic               in_start;
  logic [TAG_W-1:0]   in_tag;
  logic               in_inverse;
  logic signed [15:0] in_a_re;
  logic signed [15:0] in_a_im;
  logic signed [15:0] in_b_re;
  logic signed [15:0] in_b_im;
  logic               out_valid;
  logic               out_start;
  logic [TAG_W-1:0]   out_tag;
  logic signed [15:0] out_a_re;
  logic signed [15:0] out_a_im;
  logic signed [15:0] out_b_re;
  logic signed [15:0] out_b_im;
  logic               busy;

  // outputs of the free-running copy
  logic               ref_out_valid;
  logic               ref_out_start;
  logic [TAG_W-1:0]   ref_out_tag;
  logic signed [15:0] ref_out_a_re;
  logic signed [15:0] ref_out_a_im;
  logic signed [15:0] ref_out_b_re;
  logic signed [15:0] ref_out_b_im;
  logic               ref_busy;
  logic               reset_seen = 1'b0;
  int                 mismatches = 0;
  int                 unit_open = 0;

  bpp_fft dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .in_valid   (in_valid),
    .in_start   (in_start),
    .in_tag     (in_tag),
    .in_inverse (in_inverse),
    .in_a_re    (in_a_re),
    .in_a_im    (in_a_im),
    .in_b_re    (in_b_re),
    .in_b_im    (in_b_im),
    .out_valid  (out_valid),
    .out_start  (out_start),
    .out_tag    (out_tag),
    .out_a_re   (out_a_re),
    .out_a_im   (out_a_im),
    .out_b_re   (out_b_re),
    .out_b_im   (out_b_im),
    .busy       (busy)
  );

  // Free-running copy, with both gates opened by test_mode, on the same inputs
  bpp_fft ref_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b1),
    .in_valid   (in_valid),
    .in_start   (in_start),
    .in_tag     (in_tag),
    .in_inverse (in_inverse),
    .in_a_re    (in_a_re),
    .in_a_im    (in_a_im),
    .in_b_re    (in_b_re),
    .in_b_im    (in_b_im),
    .out_valid  (ref_out_valid),
    .out_start  (ref_out_start),
    .out_tag    (ref_out_tag),
    .out_a_re   (ref_out_a_re),
    .out_a_im   (ref_out_a_im),
    .out_b_re   (ref_out_b_re),
    .out_b_im   (ref_out_b_im),
    .busy       (ref_busy)
  );

  // Compare the copies at every edge once a reset has acted, as both start
  // from random states. The delay lines of the gated copy stop when their own
  // gate closes, while the free copy's keep turning, so the output data are
  // compared in valid beats only.
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    unit_open += int'(dut.unit_clock_enable);
    if (reset_seen && rst_n) begin
      if ({out_valid, out_start, out_tag, busy} !== {ref_out_valid, ref_out_start, ref_out_tag, ref_busy}
          || (out_valid && {out_a_re, out_a_im, out_b_re, out_b_im}
                           !== {ref_out_a_re, ref_out_a_im, ref_out_b_re, ref_out_b_im})) begin
        mismatches++;
        if (mismatches <= 10) begin
          $error("%0t: gated copy gives valid %b start %b tag %h busy %b data %h, free copy %b %b %h %b %h", $time,
                 out_valid, out_start, out_tag, busy, {out_a_re, out_a_im, out_b_re, out_b_im},
                 ref_out_valid, ref_out_start, ref_out_tag, ref_busy,
                 {ref_out_a_re, ref_out_a_im, ref_out_b_re, ref_out_b_im});
        end
      end
    end
  end

  // clock
  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  logic [79:0] stimulus [MAX_CYCLES + 1];
  logic [79:0] expected [MAX_BEATS + 1];
  int          cycle_count;
  int          beat_count;
  int          input_cycle [$];
  int          latency;
  int          beat;
  int          errors;
  int          gated_cycles;
  string       cases;

  // compare one output beat with the model
  task automatic check_beat(input int cycle);
    logic [79:0] word;
    logic [63:0] data;
    int          measured;
    word = expected[beat + 1];
    data = {out_a_re, out_a_im, out_b_re, out_b_im};
    if (beat >= beat_count) begin
      $error("cycle %0d: output beat %0d beyond the %0d expected", cycle, beat, beat_count);
      errors++;
      return;
    end
    if (data !== word[63:0] || out_start !== word[70] || out_tag !== word[68:64]) begin
      if (errors < 20) begin
        $error("cycle %0d beat %0d (pair %0d of tag %h): got start %b tag %h data %h, expected start %b tag %h data %h",
               cycle, beat, beat % BEATS, word[68:64], out_start, out_tag, data,
               word[70], word[68:64], word[63:0]);
      end
      errors++;
    end
    measured = cycle - input_cycle.pop_front();
    if (latency < 0) begin
      latency = measured;
    end else if (measured != latency) begin
      $error("cycle %0d: latency %0d, earlier beats had %0d", cycle, measured, latency);
      errors++;
    end
    beat++;
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/fft";
    end
    $readmemh({cases, "/stimulus.hex"}, stimulus);
    $readmemh({cases, "/expected.hex"}, expected);
    cycle_count = int'(stimulus[0]);
    beat_count = int'(expected[0]);
    $display("tb_bpp_fft: %0d cycles, %0d expected beats from %s", cycle_count, beat_count, cases);
    latency = -1;
    beat = 0;
    errors = 0;
    gated_cycles = 0;

    rst_n = 1'b0;
    in_valid = 1'b0;
    in_start = 1'b0;
    in_tag = '0;
    in_inverse = 1'b0;
    {in_a_re, in_a_im, in_b_re, in_b_im} = '0;

    // drive and check on the falling edge
    for (int cycle = 0; cycle < cycle_count; cycle++) begin
      logic [79:0] word;
      @(negedge clk);
      if (out_valid) begin
        check_beat(cycle);
      end
      if (out_valid && !busy) begin
        $error("cycle %0d: output while not busy", cycle);
        errors++;
      end
      if (!dut.gate_enable) begin
        gated_cycles++;
        if (busy && !out_valid) begin
          $error("cycle %0d: clock gated with a block inside", cycle);
          errors++;
        end
      end
      if (cycle % 1000 == 0) begin
        $display("tb_bpp_fft: cycle %0d, %0d beats checked, %0d errors", cycle, beat, errors);
      end

      word = stimulus[cycle + 1];
      rst_n = ~word[72];
      if (word[72]) begin
        input_cycle.delete();
      end
      in_valid = word[71];
      in_start = word[70];
      in_inverse = word[69];
      in_tag = word[68:64];
      {in_a_re, in_a_im, in_b_re, in_b_im} = word[63:0];
      if (in_valid && rst_n) begin
        input_cycle.push_back(cycle + 1);
      end
    end

    // the stimulus ends idle, so the engine must be empty
    @(negedge clk);
    if (busy || out_valid) begin
      $error("engine still busy after the last block");
      errors++;
    end
    if (beat != beat_count) begin
      $error("%0d output beats, expected %0d", beat, beat_count);
      errors++;
    end
    $display("tb_bpp_fft: latency %0d cycles from in_valid to out_valid", latency);
    $display("tb_bpp_fft: clock gate closed in %0d of %0d cycles", gated_cycles, cycle_count);
    $display("tb_bpp_fft: unit clock open at %0d edges", unit_open);
    $display("tb_bpp_fft: %0d differences between the gated and the free-running copies", mismatches);
    errors += mismatches;
    if (errors == 0) begin
      $display("tb_bpp_fft: PASS, %0d beats bit-exact", beat);
    end else begin
      $fatal(1, "tb_bpp_fft: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
