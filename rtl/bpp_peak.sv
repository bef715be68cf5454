// Timing peak search

module bpp_peak
  import bpp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             eng_valid,
  input  logic             eng_start,
  input  logic [TAG_W-1:0] eng_tag,
  input  logic [15:0]      eng_a_re,
  input  logic [15:0]      eng_a_im,
  input  logic [15:0]      eng_b_re,
  input  logic [15:0]      eng_b_im,
  input  logic [7:0]       burst_id,

  // timing port
  output logic             timing_valid,
  output logic [8:0]       timing_offset,
  output logic [15:0]      timing_metric,
  output logic [7:0]       timing_burst_id,

  // hand-off register to the tap port
  output logic             handoff_full,
  output logic [8:0]       handoff_offset,
  output logic [7:0]       handoff_burst_id,
  input  logic             handoff_clear,

  output logic             peak_done,
  output logic             busy
);

  logic               inverse;
  logic [7:0]         pair_count;
  logic [7:0]         pair;

  // pipeline valid, first and last flags per stage
  logic [6:1]         stage_valid;
  logic [6:1]         stage_first;
  logic [6:1]         stage_last;
  logic [7:0]         stage_pair [1:6];

  // component c = 2 * lane + (0 re, 1 im)
  logic [15:0]        component [4];
  logic [15:0]        component_copy [4];
  logic signed [7:0]  high [4];
  logic signed [8:0]  low [4];
  logic signed [7:0]  high_copy [4];
  logic signed [8:0]  low_copy [4];
  logic signed [15:0] high_high [4];
  logic signed [16:0] high_low [4];
  logic [15:0]        low_low [4];
  logic [15:0]        sum_high_high [2];
  logic signed [17:0] sum_high_low [2];
  logic [16:0]        sum_low_low [2];
  logic [31:0]        magnitude [2];
  logic [31:0]        lane_mag [2];
  logic               lane_b_wins;
  logic [31:0]        cand_mag;
  logic [8:0]         cand_offset;
  logic [31:0]        max_mag;
  logic [8:0]         max_offset;
  logic               max_take;
  logic               result;
  logic               unit_clock_enable;
  logic               unit_clk;

  assign inverse = eng_valid & eng_tag[4];

  // Open the unit clock in reset, for the inverse block until the pipeline
  // has drained, for the result and for the release of the hand-off
  // register. The stage valids and the result stay on the free clock.
  assign unit_clock_enable = ~rst_n | inverse | (stage_valid != 6'd0) | result | handoff_clear;

  bpp_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_clock_enable),
    .test_enable (test_mode),
    .gclk        (unit_clk)
  );

  // pair index of the inverse block, counted on its own beats
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      pair_count <= 8'd0;
    end else if (inverse) begin
      pair_count <= pair + 8'd1;
    end
  end

  assign pair = eng_start ? 8'd0 : pair_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 6'd0;
    end else begin
      stage_valid <= {stage_valid[5:1], inverse};
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      stage_first <= 6'd0;
      stage_last  <= 6'd0;
    end else begin
      stage_first <= {stage_first[5:1], inverse & eng_start};
      stage_last  <= {stage_last[5:1], inverse & (pair == 8'd255)};
    end
  end

  always_ff @(posedge unit_clk) begin
    if (inverse) begin
      stage_pair[1] <= pair;
    end
    for (int k = 2; k <= 6; k++) begin
      stage_pair[k] <= stage_pair[k - 1];
    end
  end

  // Register the samples of both lanes twice, so that the cross product
  // has its own copy and no register drives all three products.
  always_ff @(posedge unit_clk) begin
    if (inverse) begin
      component[0]      <= eng_a_re;
      component[1]      <= eng_a_im;
      component[2]      <= eng_b_re;
      component[3]      <= eng_b_im;
      component_copy[0] <= eng_a_re;
      component_copy[1] <= eng_a_im;
      component_copy[2] <= eng_b_re;
      component_copy[3] <= eng_b_im;
    end
  end

  // squares from 8-bit halves: v^2 = h^2 * 2^16 + h * l * 2^9 + l^2
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      high[c]      = component[c][15:8];
      low[c]       = {1'b0, component[c][7:0]};
      high_copy[c] = component_copy[c][15:8];
      low_copy[c]  = {1'b0, component_copy[c][7:0]};
    end
  end

  always_ff @(posedge unit_clk) begin
    if (stage_valid[1]) begin
      for (int c = 0; c < 4; c++) begin
        high_high[c] <= high[c] * high[c];
        high_low[c]  <= high_copy[c] * low_copy[c];
        low_low[c]   <= low[c][7:0] * low[c][7:0];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (stage_valid[2]) begin
      for (int l = 0; l < 2; l++) begin
        sum_high_high[l] <= high_high[2 * l] + high_high[2 * l + 1];
        sum_high_low[l]  <= high_low[2 * l] + high_low[2 * l + 1];
        sum_low_low[l]   <= low_low[2 * l] + low_low[2 * l + 1];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (stage_valid[3]) begin
      for (int l = 0; l < 2; l++) begin
        magnitude[l] <= {sum_high_high[l], 16'd0} + {{5{sum_high_low[l][17]}}, sum_high_low[l], 9'd0}
                      + {15'd0, sum_low_low[l]};
      end
    end
  end

  // lane reduction, lane A has the lower offset
  always_ff @(posedge unit_clk) begin
    if (stage_valid[4]) begin
      lane_b_wins <= (magnitude[1] > magnitude[0]);
      lane_mag[0] <= magnitude[0];
      lane_mag[1] <= magnitude[1];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (stage_valid[5]) begin
      cand_mag    <= lane_b_wins ? lane_mag[1] : lane_mag[0];
      cand_offset <= {lane_b_wins, bitrev8(stage_pair[5])};
    end
  end

  // running maximum, ties to the lower offset, closes in one cycle
  assign max_take = stage_first[6] | ({cand_mag, ~cand_offset} > {max_mag, ~max_offset});

  always_ff @(posedge unit_clk) begin
    if (stage_valid[6] && max_take) begin
      max_mag    <= cand_mag;
      max_offset <= cand_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result <= 1'b0;
    end else begin
      result <= stage_valid[6] & stage_last[6];
    end
  end

  // timing port and hand-off register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timing_valid <= 1'b0;
      peak_done    <= 1'b0;
    end else begin
      timing_valid <= result;
      peak_done    <= result;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      timing_offset    <= 9'd0;
      timing_metric    <= 16'd0;
      timing_burst_id  <= 8'd0;
      handoff_full     <= 1'b0;
      handoff_offset   <= 9'd0;
      handoff_burst_id <= 8'd0;
    end else begin
      if (handoff_clear) begin
        handoff_full <= 1'b0;
      end
      if (result) begin
        timing_offset    <= max_offset;
        timing_metric    <= (max_mag[31:24] != 8'd0) ? 16'hFFFF : max_mag[23:8];
        timing_burst_id  <= burst_id;
        handoff_full     <= 1'b1;
        handoff_offset   <= max_offset;
        handoff_burst_id <= burst_id;
      end
    end
  end

  assign busy = (stage_valid != 6'd0) | result;

  // Hold the checks off until this domain's reset has been seen, because the
  // simulation may start from a random state. Only the checks read the flag.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // interlock checks
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) result |-> !handoff_full);

  // unit clock open for every load, from the registers' own conditions
  assert property (@(posedge clk) disable iff (!reset_seen) !rst_n |-> unit_clock_enable);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) inverse |-> unit_clock_enable);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    stage_first != {stage_first[5:1], inverse & eng_start} || stage_last != {stage_last[5:1], inverse & (pair == 8'd255)}
    || stage_pair[2] != stage_pair[1] || stage_pair[3] != stage_pair[2] || stage_pair[4] != stage_pair[3]
    || stage_pair[5] != stage_pair[4] || stage_pair[6] != stage_pair[5] |-> unit_clock_enable);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    stage_valid[1] || stage_valid[2] || stage_valid[3] || stage_valid[4] || stage_valid[5]
    || (stage_valid[6] && max_take) |-> unit_clock_enable);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) result || handoff_clear |-> unit_clock_enable);

  // unit clock closed while no inverse block is under way and the hand-off stays
  // The reset is sampled with the rest, because disable iff would see
  // its new value at the release edge, against an enable sampled in reset.
  assert property (@(posedge clk) disable iff (!reset_seen) rst_n && (!busy && !inverse && !handoff_clear) |-> !unit_clock_enable);

endmodule
