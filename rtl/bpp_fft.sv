// Streaming transform engine

module bpp_fft
  import bpp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               in_valid,
  input  logic               in_start,
  input  logic [TAG_W-1:0]   in_tag,
  input  logic               in_inverse,
  input  logic signed [15:0] in_a_re,
  input  logic signed [15:0] in_a_im,
  input  logic signed [15:0] in_b_re,
  input  logic signed [15:0] in_b_im,
  output logic               out_valid,
  output logic               out_start,
  output logic [TAG_W-1:0]   out_tag,
  output logic signed [15:0] out_a_re,
  output logic signed [15:0] out_a_im,
  output logic signed [15:0] out_b_re,
  output logic signed [15:0] out_b_im,
  output logic               busy
);

  // Gated registers between the input register and the output register:
  // the delay lines (one beat less than a block) and one butterfly per stage.
  localparam int STAGES = 9;
  localparam int FLUSH_CYCLES = (BEATS - 1) + STAGES;

  // The unit clock takes the input side of the engine. The delay lines sit
  // below it on a gate of their own.
  logic               unit_clock_enable;
  logic               unit_clk;

  // input register
  logic               load_valid;
  logic               load_start;
  logic               inverse_held;
  logic               inverse_now;
  logic signed [15:0] load_a_re;
  logic signed [15:0] load_a_im;
  logic signed [15:0] load_b_re;
  logic signed [15:0] load_b_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      load_start <= 1'b0;
    end else begin
      load_valid <= in_valid;
      load_start <= in_valid & in_start;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (in_valid && in_start) begin
      inverse_held <= in_inverse;
    end
  end

  assign inverse_now = in_start ? in_inverse : inverse_held;

  // conjugate inverse blocks on the way in
  always_ff @(posedge unit_clk) begin
    if (in_valid) begin
      load_a_re <= in_a_re;
      load_b_re <= in_b_re;
      if (inverse_now) begin
        load_a_im <= -in_a_im;
        load_b_im <= -in_b_im;
      end else begin
        load_a_im <= in_a_im;
        load_b_im <= in_b_im;
      end
    end
  end

  // queue the tags of blocks in flight
  // The latency is less than two blocks, so two entries are enough.
  logic [TAG_W:0] tag_queue [2];
  logic           write_slot;
  logic           read_slot;
  logic           token_last;
  logic [TAG_W:0] tag_head;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      if (in_valid && in_start) begin
        write_slot <= ~write_slot;
      end
      if (token_last) begin
        read_slot <= ~read_slot;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (in_valid && in_start) begin
      tag_queue[write_slot] <= {in_inverse, in_tag};
    end
  end

  assign tag_head = tag_queue[read_slot];

  // gate the pipeline while a block is in flight, and during reset
  logic       gate_enable;
  logic       gated_clk;
  logic [8:0] flush_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_count <= '0;
    end else if (load_valid) begin
      flush_count <= 9'(FLUSH_CYCLES);
    end else if (flush_count != '0) begin
      flush_count <= flush_count - 1'b1;
    end
  end

  assign gate_enable = ~rst_n | load_valid | (flush_count != '0);

  // open the unit clock for an input beat and whenever the delay lines run
  assign unit_clock_enable = gate_enable | in_valid;

  bpp_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_clock_enable),
    .test_enable (test_mode),
    .gclk        (unit_clk)
  );

  // The delay-line gate takes the free clock beside the unit gate, not below
  // it, so that the delay lines sit one gate less deep in the tree. Its
  // enable implies the unit's.
  bpp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gclk        (gated_clk)
  );

  // pipeline stages
  logic               token [STAGES + 1];
  logic signed [15:0] path_a_re [STAGES + 1];
  logic signed [15:0] path_a_im [STAGES + 1];
  logic signed [15:0] path_b_re [STAGES + 1];
  logic signed [15:0] path_b_im [STAGES + 1];

  assign token[0] = load_start;
  assign path_a_re[0] = load_a_re;
  assign path_a_im[0] = load_a_im;
  assign path_b_re[0] = load_b_re;
  assign path_b_im[0] = load_b_im;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    bpp_fft_stage #(
      .STAGE (s)
    ) u_stage (
      .clk       (gated_clk),
      .rst_n     (rst_n),
      .token_in  (token[s]),
      .a_re      (path_a_re[s]),
      .a_im      (path_a_im[s]),
      .b_re      (path_b_re[s]),
      .b_im      (path_b_im[s]),
      .token_out (token[s + 1]),
      .y_a_re    (path_a_re[s + 1]),
      .y_a_im    (path_a_im[s + 1]),
      .y_b_re    (path_b_re[s + 1]),
      .y_b_im    (path_b_im[s + 1])
    );
  end

  assign token_last = token[STAGES];

  // conjugate inverse blocks on the way out
  logic inverse_out_held;
  logic inverse_out_now;

  assign inverse_out_now = token_last ? tag_head[TAG_W] : inverse_out_held;

  always_ff @(posedge gated_clk) begin
    out_a_re <= path_a_re[STAGES];
    out_b_re <= path_b_re[STAGES];
    if (inverse_out_now) begin
      out_a_im <= -path_a_im[STAGES];
      out_b_im <= -path_b_im[STAGES];
    end else begin
      out_a_im <= path_a_im[STAGES];
      out_b_im <= path_b_im[STAGES];
    end
  end

  // output framing
  logic [7:0] beats_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_tag <= '0;
      inverse_out_held <= 1'b0;
      beats_left <= '0;
    end else begin
      out_start <= token_last;
      out_valid <= token_last | (beats_left != '0);
      if (token_last) begin
        out_tag <= tag_head[TAG_W-1:0];
        inverse_out_held <= tag_head[TAG_W];
        beats_left <= 8'(BEATS - 1);
      end else if (beats_left != '0) begin
        beats_left <= beats_left - 1'b1;
      end
    end
  end

  assign busy = in_valid | load_valid | (flush_count != '0) | out_valid;

  // Hold the checks off until this domain's reset has been seen, because the
  // simulation may start from a random state. Only the checks read the flag.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Unit clock open for every load, from the registers' own conditions. The
  // delay lines load on every edge that their own gate passes.
  assert property (@(posedge clk) disable iff (!reset_seen) !rst_n |-> unit_clock_enable);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) in_valid |-> unit_clock_enable);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) token_last |-> unit_clock_enable);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) gate_enable |-> unit_clock_enable);

  // unit clock closed while no block is in flight
  // The reset is sampled with the rest, because disable iff would see
  // its new value at the release edge, against an enable sampled in reset.
  assert property (@(posedge clk) disable iff (!reset_seen) rst_n && (!busy) |-> !unit_clock_enable);

endmodule
