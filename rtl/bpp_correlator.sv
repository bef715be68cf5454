// Channel estimate correlator

module bpp_correlator
  import bpp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [1:0]       phase,

  // engine output tags
  input  logic             eng_valid,
  input  logic             eng_start,
  input  logic [TAG_W-1:0] eng_tag,

  // spectra store
  output logic             x_re,
  output logic [7:0]       x_rpair,
  input  logic [63:0]      x_rdata,
  output logic             y_re,
  output logic [7:0]       y_rpair,
  input  logic [63:0]      y_rdata,
  output logic             diag_we,
  output logic [7:0]       diag_pair,
  output logic [63:0]      diag_data,

  // estimate store
  output logic             est_we,
  output logic [7:0]       est_wpair,
  output logic [319:0]     est_wdata,
  output logic             est_re,
  output logic [6:0]       est_raddr,
  input  logic [319:0]     est_rdata0,
  input  logic [319:0]     est_rdata1,

  // preamble table loader
  input  logic             pre_en,
  input  logic             pre_we,
  input  logic [7:0]       pre_addr,
  input  logic [63:0]      pre_wdata,
  output logic [63:0]      pre_rdata,

  // inverse transform input
  input  logic             ifft_start,
  output logic             ifft_valid,
  output logic             ifft_first,
  output logic [15:0]      ifft_a_re,
  output logic [15:0]      ifft_a_im,
  output logic [15:0]      ifft_b_re,
  output logic [15:0]      ifft_b_im,

  output logic             est_full,
  output logic             diag_done,
  output logic             busy
);

  // pipeline depth from the spectra read request to the diagonal write
  localparam int DEPTH = 11;

  // One lane takes bin A and bin B of a pair in two successive cycles.
  localparam logic ONE_LANE = (BIN_LANES == 1);
  localparam int   LANE_W   = 32 * BIN_LANES;

  // At one lane the run reads a pair every two cycles, 2 or 3 cycles behind
  // the Y write, while the engine writes X(j+1) one pair a cycle from 512
  // cycles after Yj began. The read of pair q stays ahead of that write if
  // the run has reached pair 128 when X(j+1) starts, and it is then at pair
  // 254 or 255. The run and its pipeline have drained 526 cycles after Yj
  // began, 242 cycles before Y(j+1). At two lanes the run keeps pace with
  // the write and only has to have started.
  localparam logic [7:0] X_LEAD_PAIRS = ONE_LANE ? 8'd128 : 8'd1;

  logic              half_next;
  logic              y_block;
  logic              x_block;
  logic              pending;
  logic [2:0]        pending_j;
  logic              run;
  logic [7:0]        run_pair;
  logic              run_bin;
  logic              pair_read;
  logic              pair_end;
  logic [2:0]        run_j;
  logic              use_old;
  logic              last_block;

  logic              stage_valid [1:DEPTH];
  logic [7:0]        stage_pair [1:DEPTH];
  logic [DEPTH:1]    stage_bin;
  logic [DEPTH:1]    stage_end;

  logic              ifft_run;
  logic [7:0]        ifft_count;
  logic [3:1]        ifft_stage;
  logic [3:1]        ifft_stage_first;

  logic              pre_ce_q;
  logic              pre_we_q;
  logic [7:0]        pre_addr_q;
  logic [63:0]       pre_wdata_q;
  logic              pre_ce_d;
  logic [63:0]       pre_macro_rdata;

  logic [63:0]       x_q;
  logic [LANE_W-1:0] x_copy_q;
  logic [LANE_W-1:0] y_q;
  logic [LANE_W-1:0] y_copy_q;
  logic [LANE_W-1:0] pre_x_high_q;
  logic [LANE_W-1:0] pre_x_low_q;
  logic [LANE_W-1:0] pre_y_high_q;
  logic [LANE_W-1:0] pre_y_low_q;
  logic [319:0]      old_q [BIN_LANES];
  logic              pair_set;
  logic              negate_x;
  logic              negate_y;

  logic [159:0]      lane_old0 [BIN_LANES];
  logic [159:0]      lane_old1 [BIN_LANES];
  logic              lane_set;
  logic [159:0]      lane_estimate [BIN_LANES];
  logic [31:0]       lane_diag [BIN_LANES];

  logic              stage_any;
  logic [1:0]        table_delayed;
  logic              unit_clock_enable;
  logic              unit_clk;

  // accumulate every Y block but the straddling one
  assign half_next = phase[0];
  assign y_block   = eng_valid & eng_start & ~eng_tag[4] & eng_tag[3] & (eng_tag[2:0] != 3'd3);
  assign x_block   = eng_valid & eng_start & ~eng_tag[4] & ~eng_tag[3];

  // Open the unit clock in reset, for a Y block and its run until the
  // pipeline has drained, for the inverse input, and for a table access and
  // the two edges at which the macro and its read register take it. The run
  // flags, the stage valids and the inverse input stay on the free clock.
  always_comb begin
    stage_any = 1'b0;
    for (int k = 1; k <= DEPTH; k++) begin
      stage_any = stage_any | stage_valid[k];
    end
  end

  assign unit_clock_enable = ~rst_n | y_block | pending | run | stage_any | ifft_stage[3]
                           | pre_en | table_delayed[0] | table_delayed[1];

  bpp_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_clock_enable),
    .test_enable (test_mode),
    .gclk        (unit_clk)
  );

  // A table write needs no edge for read data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_delayed <= 2'd0;
    end else begin
      table_delayed <= {table_delayed[0] & ~pre_we, pre_en};
    end
  end

  // start the read run on a half phase so that estimate reads fall on half edges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      run     <= 1'b0;
    end else begin
      if (y_block) begin
        pending <= 1'b1;
      end else if (pending && half_next) begin
        pending <= 1'b0;
      end
      if (pending && half_next) begin
        run <= 1'b1;
      end else if (run_pair == 8'd255 && pair_end) begin
        run <= 1'b0;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (y_block) begin
      pending_j <= eng_tag[2:0];
    end
  end

  // step through the bins of a pair
  if (ONE_LANE) begin : g_bin_step
    always_ff @(posedge unit_clk) begin
      if (!run) begin
        run_bin <= 1'b0;
      end else begin
        run_bin <= ~run_bin;
      end
    end
  end else begin : g_pair_step
    assign run_bin = 1'b0;
  end

  assign pair_read = run & ~run_bin;
  assign pair_end  = ~ONE_LANE | run_bin;

  always_ff @(posedge unit_clk) begin
    if (!run) begin
      run_pair <= 8'd0;
    end else if (pair_end) begin
      run_pair <= run_pair + 8'd1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (pending && half_next) begin
      run_j <= pending_j;
    end
  end

  assign use_old    = (run_j != 3'd0);
  assign last_block = (run_j == 3'd6);

  // pair tracking through the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= DEPTH; k++) begin
        stage_valid[k] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= run;
      for (int k = 2; k <= DEPTH; k++) begin
        stage_valid[k] <= stage_valid[k - 1];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    stage_pair[1] <= run_pair;
    for (int k = 2; k <= DEPTH; k++) begin
      stage_pair[k] <= stage_pair[k - 1];
    end
  end

  if (ONE_LANE) begin : g_bin_track
    always_ff @(posedge unit_clk) begin
      if (!rst_n) begin
        stage_bin <= '0;
      end else begin
        stage_bin <= {stage_bin[DEPTH-1:1], run & run_bin};
      end
    end

    assign stage_end = stage_bin;
  end else begin : g_pair_track
    assign stage_bin = '0;
    assign stage_end = '1;
  end

  // inverse transform input, X store pair bitrev8(n) in cycle n
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ifft_run         <= 1'b0;
      ifft_count       <= 8'd0;
      ifft_stage       <= 3'd0;
      ifft_stage_first <= 3'd0;
      ifft_valid       <= 1'b0;
      ifft_first       <= 1'b0;
    end else begin
      if (ifft_start) begin
        ifft_run <= 1'b1;
      end else if (ifft_count == 8'd255) begin
        ifft_run <= 1'b0;
      end
      if (ifft_run) begin
        ifft_count <= ifft_count + 8'd1;
      end
      ifft_stage       <= {ifft_stage[2:1], ifft_run};
      ifft_stage_first <= {ifft_stage_first[2:1], ifft_run & (ifft_count == 8'd0)};
      ifft_valid       <= ifft_stage[3];
      ifft_first       <= ifft_stage_first[3];
    end
  end

  // spectra reads, once per pair
  assign x_re    = pair_read | ifft_run;
  assign x_rpair = ifft_run ? bitrev8(ifft_count) : run_pair;
  assign y_re    = pair_read;
  assign y_rpair = run_pair;

  // The read words stay on the store outputs for both bins of a pair, so
  // lane b takes bin b, or at one lane bin A and then bin B.
  always_ff @(posedge unit_clk) begin
    if (stage_valid[3] || ifft_stage[3]) begin
      x_q <= {x_rdata[63:32], stage_bin[3] ? x_rdata[63:32] : x_rdata[31:0]};
    end
  end

  // Copy every operand so that each register drives two multipliers.
  always_ff @(posedge unit_clk) begin
    if (stage_valid[3]) begin
      for (int b = 0; b < BIN_LANES; b++) begin
        x_copy_q[32 * b +: 32]     <= x_rdata[32 * (b + stage_bin[3]) +: 32];
        y_q[32 * b +: 32]          <= y_rdata[32 * (b + stage_bin[3]) +: 32];
        y_copy_q[32 * b +: 32]     <= y_rdata[32 * (b + stage_bin[3]) +: 32];
        pre_x_high_q[32 * b +: 32] <= pre_rdata[32 * (b + stage_bin[3]) +: 32];
        pre_x_low_q[32 * b +: 32]  <= pre_rdata[32 * (b + stage_bin[3]) +: 32];
        pre_y_high_q[32 * b +: 32] <= pre_rdata[32 * (b + stage_bin[3]) +: 32];
        pre_y_low_q[32 * b +: 32]  <= pre_rdata[32 * (b + stage_bin[3]) +: 32];
      end
    end
  end

  assign ifft_a_re = x_q[15:0];
  assign ifft_a_im = x_q[31:16];
  assign ifft_b_re = x_q[47:32];
  assign ifft_b_im = x_q[63:48];

  // preamble table, read with the spectra
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      pre_ce_q <= 1'b0;
      pre_we_q <= 1'b0;
      pre_ce_d <= 1'b0;
    end else begin
      pre_ce_q <= pre_en | pair_read;
      pre_we_q <= pre_en & pre_we;
      pre_ce_d <= pre_ce_q & ~pre_we_q;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (pre_en) begin
      pre_addr_q  <= pre_addr;
      pre_wdata_q <= pre_wdata;
    end else if (run) begin
      pre_addr_q <= run_pair;
    end
  end

  bpp_sram_sp_256x64 u_preamble (
    .clk   (unit_clk),
    .ce    (pre_ce_q),
    .we    (pre_we_q),
    .addr  (pre_addr_q),
    .wdata (pre_wdata_q),
    .rdata (pre_macro_rdata)
  );

  always_ff @(posedge unit_clk) begin
    if (pre_ce_d) begin
      pre_rdata <= pre_macro_rdata;
    end
  end

  // Read the estimate in the core cycle before a half edge: pairs 2a and 2a+1
  // together at two lanes, or each pair once at one lane.
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      est_re <= 1'b0;
    end else if (ONE_LANE) begin
      est_re <= stage_valid[2] & ~stage_bin[2] & use_old;
    end else begin
      est_re <= stage_valid[2] & ~stage_pair[2][0] & use_old;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (stage_valid[2]) begin
      est_raddr <= stage_pair[2][7:1];
    end
  end

  // pair p sits in set p[0] xor p[7]
  assign pair_set = stage_pair[6][0] ^ stage_pair[6][7];

  // take the estimate one core cycle after the half edge that read it
  if (ONE_LANE) begin : g_old_one
    always_ff @(posedge unit_clk) begin
      if (stage_valid[6] && !stage_bin[6] && use_old) begin
        old_q[0] <= pair_set ? est_rdata1 : est_rdata0;
      end
    end

    assign lane_old0[0] = old_q[0][159:0];
    assign lane_old1[0] = old_q[0][319:160];
    assign lane_set     = stage_bin[6];
  end else begin : g_old_two
    always_ff @(posedge unit_clk) begin
      if (stage_valid[6] && !stage_pair[6][0] && use_old) begin
        old_q[0] <= est_rdata0;
        old_q[1] <= est_rdata1;
      end
    end

    for (genvar b = 0; b < 2; b++) begin : g_lane_old
      assign lane_old0[b] = old_q[0][160 * b +: 160];
      assign lane_old1[b] = old_q[1][160 * b +: 160];
    end
    assign lane_set = pair_set;
  end

  // reference sign: (-1)^(j*k) for both, and negative Y reference after the straddle
  assign negate_x = run_j[0] & stage_pair[6][7];
  assign negate_y = negate_x ^ run_j[2];

  for (genvar b = 0; b < BIN_LANES; b++) begin : g_bin
    bpp_correlator_bin u_bin (
      .clk           (unit_clk),
      .product_en    (stage_valid[4]),
      .x             (x_q[32 * b +: 32]),
      .x_copy        (x_copy_q[32 * b +: 32]),
      .y             (y_q[32 * b +: 32]),
      .y_copy        (y_copy_q[32 * b +: 32]),
      .pre_x_high    (pre_x_high_q[32 * b +: 32]),
      .pre_x_low     (pre_x_low_q[32 * b +: 32]),
      .pre_y_high    (pre_y_high_q[32 * b +: 32]),
      .pre_y_low     (pre_y_low_q[32 * b +: 32]),
      .sum_en        (stage_valid[5]),
      .round_en      (stage_valid[6]),
      .negate_x      (negate_x),
      .negate_y      (negate_y),
      .use_old       (use_old),
      .old_set       (lane_set),
      .accum_en      (stage_valid[7]),
      .old0          (lane_old0[b]),
      .old1          (lane_old1[b]),
      .diag_sum_en   (stage_valid[8] & last_block),
      .diag_round_en (stage_valid[9] & last_block),
      .estimate      (lane_estimate[b]),
      .diag          (lane_diag[b])
    );
  end

  // Hold bin A at one lane, so that each pair is written whole after bin B.
  if (ONE_LANE) begin : g_write_one
    logic [159:0] estimate_held;
    logic [31:0]  diag_held;

    always_ff @(posedge unit_clk) begin
      if (stage_valid[8] && !stage_bin[8]) begin
        estimate_held <= lane_estimate[0];
      end
    end

    always_ff @(posedge unit_clk) begin
      if (stage_valid[10] && !stage_bin[10] && last_block) begin
        diag_held <= lane_diag[0];
      end
    end

    assign est_wdata = {lane_estimate[0], estimate_held};
    assign diag_data = {lane_diag[0], diag_held};
  end else begin : g_write_two
    assign est_wdata = {lane_estimate[1], lane_estimate[0]};
    assign diag_data = {lane_diag[1], lane_diag[0]};
  end

  // estimate write, then diagonal write in the last block
  assign est_we    = stage_valid[8] & stage_end[8];
  assign est_wpair = stage_pair[8];
  assign diag_we   = stage_valid[10] & stage_end[10] & last_block;
  assign diag_pair = stage_pair[10];

  // report once the last write has reached its macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_full  <= 1'b0;
      diag_done <= 1'b0;
    end else begin
      est_full  <= stage_valid[9] & stage_end[9] & (stage_pair[9] == 8'd255) & last_block;
      diag_done <= stage_valid[11] & stage_end[11] & (stage_pair[11] == 8'd255) & last_block;
    end
  end

  always_comb begin
    busy = pending | run | ifft_run | ifft_valid | (ifft_stage != 3'd0);
    for (int k = 1; k <= DEPTH; k++) begin
      busy = busy | stage_valid[k];
    end
  end

  // Hold the checks off until this domain's reset has been seen, because the
  // simulation may start from a random state. Only the checks read the flag.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // interlock checks, a Y block only after the previous run has drained
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) y_block |-> !busy);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) x_block && run |-> run_pair >= X_LEAD_PAIRS);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) ifft_start |-> !ifft_run && !run);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) est_re |-> half_next);

  // Unit clock open for every load, from the registers' own conditions. The
  // bins' set selects follow their sources by one edge.
  logic pipeline_moves;

  always_comb begin
    pipeline_moves = (stage_pair[1] != run_pair) | (stage_bin != {stage_bin[DEPTH-1:1], run & run_bin});
    for (int k = 2; k <= DEPTH; k++) begin
      pipeline_moves = pipeline_moves | (stage_pair[k] != stage_pair[k - 1]);
    end
  end

  assert property (@(posedge clk) disable iff (!reset_seen) !rst_n |-> unit_clock_enable);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) y_block |-> unit_clock_enable);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    run || run_bin || run_pair != 8'd0 || (pending && half_next) |-> unit_clock_enable);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) pipeline_moves |-> unit_clock_enable);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    stage_valid[2] || stage_valid[3] || stage_valid[4] || stage_valid[5] || stage_valid[6] || stage_valid[7]
    || stage_valid[8] || stage_valid[9] || stage_valid[10] || ifft_stage[3] |-> unit_clock_enable);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    est_re != (ONE_LANE ? stage_valid[2] & ~stage_bin[2] & use_old : stage_valid[2] & ~stage_pair[2][0] & use_old)
    |-> unit_clock_enable);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $changed(use_old) || $changed(lane_set) |-> unit_clock_enable);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    pre_en || run || pre_ce_q != (pre_en | pair_read) || pre_we_q != (pre_en & pre_we)
    || pre_ce_d != (pre_ce_q & ~pre_we_q) || pre_ce_q || pre_ce_d |-> unit_clock_enable);

  // unit clock closed while no block, run or table access is under way
  // The reset is sampled with the rest, because disable iff would see
  // its new value at the release edge, against an enable sampled in reset.
  assert property (@(posedge clk) disable iff (!reset_seen)
    rst_n && (!busy && !y_block && !pre_en && !pre_ce_q && !pre_we_q && !pre_ce_d) |-> !unit_clock_enable);

endmodule
