// Spectra store

module bpp_spectra_store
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

  input  logic             diag_we,
  input  logic [7:0]       diag_pair,
  input  logic [63:0]      diag_data,

  input  logic             x_re,
  input  logic [7:0]       x_rpair,
  output logic [63:0]      x_rdata,
  input  logic             y_re,
  input  logic [7:0]       y_rpair,
  output logic [63:0]      y_rdata
);

  logic [7:0]  pair_count;
  logic [7:0]  pair;
  logic        forward;
  logic        eng_we [2];

  logic [1:0]  we_q [2];
  logic [6:0]  waddr_q [2];
  logic [63:0] wdata_q [2];
  logic [1:0]  re_q [2];
  logic [6:0]  raddr_q [2];
  logic [1:0]  re_d [2];
  logic        sel_q [2];
  logic [63:0] macro_rdata [2][2];
  logic [63:0] rdata_q [2][2];

  logic        req_we [2];
  logic [7:0]  req_wpair [2];
  logic [63:0] req_wdata [2];
  logic        req_re [2];
  logic [7:0]  req_rpair [2];

  logic        request_delayed;
  logic [1:0]  read_delayed;
  logic        unit_clock_enable;
  logic        unit_clk;

  // A request reaches the macro one edge later, and read data the edge after
  // that, so the unit clock stays open behind a request for one edge, or two
  // for a read.
  assign unit_clock_enable = ~rst_n | eng_valid | diag_we | x_re | y_re | request_delayed | read_delayed[1];

  bpp_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_clock_enable),
    .test_enable (test_mode),
    .gclk        (unit_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_delayed <= 1'b0;
      read_delayed    <= 2'd0;
    end else begin
      request_delayed <= req_we[0] | req_we[1] | req_re[0] | req_re[1];
      read_delayed    <= {read_delayed[0], req_re[0] | req_re[1]};
    end
  end

  // pair index of the engine output
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      pair_count <= 8'd0;
    end else if (eng_valid) begin
      pair_count <= pair + 8'd1;
    end
  end

  assign pair    = eng_start ? 8'd0 : pair_count;
  assign forward = eng_valid & ~eng_tag[4];

  // store 0 holds X and the diagonal sums, store 1 holds Y
  assign eng_we[0] = forward & ~eng_tag[3];
  assign eng_we[1] = forward & eng_tag[3];

  assign req_we[0]    = eng_we[0] | diag_we;
  assign req_wpair[0] = diag_we ? diag_pair : pair;
  assign req_wdata[0] = diag_we ? diag_data : {eng_b_im, eng_b_re, eng_a_im, eng_a_re};
  assign req_re[0]    = x_re;
  assign req_rpair[0] = x_rpair;

  assign req_we[1]    = eng_we[1];
  assign req_wpair[1] = pair;
  assign req_wdata[1] = {eng_b_im, eng_b_re, eng_a_im, eng_a_re};
  assign req_re[1]    = y_re;
  assign req_rpair[1] = y_rpair;

  for (genvar s = 0; s < 2; s++) begin : g_store

    // registers in front of the macros
    always_ff @(posedge unit_clk) begin
      if (!rst_n) begin
        we_q[s] <= 2'd0;
        re_q[s] <= 2'd0;
        re_d[s] <= 2'd0;
      end else begin
        we_q[s] <= {req_we[s] & req_wpair[s][0], req_we[s] & ~req_wpair[s][0]};
        re_q[s] <= {req_re[s] & req_rpair[s][0], req_re[s] & ~req_rpair[s][0]};
        re_d[s] <= re_q[s];
      end
    end

    always_ff @(posedge unit_clk) begin
      if (req_we[s]) begin
        waddr_q[s] <= req_wpair[s][7:1];
        wdata_q[s] <= req_wdata[s];
      end
      if (req_re[s]) begin
        raddr_q[s] <= req_rpair[s][7:1];
      end
    end

    // pair p in macro p[0] at address p[7:1]
    for (genvar m = 0; m < 2; m++) begin : g_macro
      bpp_sram_tp_128x64 u_sram (
        .wclk  (unit_clk),
        .we    (we_q[s][m]),
        .waddr (waddr_q[s]),
        .wdata (wdata_q[s]),
        .wmask ({64{1'b1}}),
        .rclk  (unit_clk),
        .re    (re_q[s][m]),
        .raddr (raddr_q[s]),
        .rdata (macro_rdata[s][m])
      );

      always_ff @(posedge unit_clk) begin
        if (re_d[s][m]) begin
          rdata_q[s][m] <= macro_rdata[s][m];
        end
      end
    end

    always_ff @(posedge unit_clk) begin
      if (re_d[s] != 2'd0) begin
        sel_q[s] <= re_d[s][1];
      end
    end

  end

  // read data three cycles after the request
  assign x_rdata = sel_q[0] ? rdata_q[0][1] : rdata_q[0][0];
  assign y_rdata = sel_q[1] ? rdata_q[1][1] : rdata_q[1][0];

  // Hold the checks off until this domain's reset has been seen, because the
  // simulation may start from a random state. Only the checks read the flag.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // unit clock open for every load, from the registers' own conditions
  assert property (@(posedge clk) disable iff (!reset_seen) !rst_n |-> unit_clock_enable);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) eng_valid |-> unit_clock_enable);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    req_we[0] || req_we[1] || req_re[0] || req_re[1] |-> unit_clock_enable);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    we_q[0] != {req_we[0] & req_wpair[0][0], req_we[0] & ~req_wpair[0][0]}
    || we_q[1] != {req_we[1] & req_wpair[1][0], req_we[1] & ~req_wpair[1][0]}
    || re_q[0] != {req_re[0] & req_rpair[0][0], req_re[0] & ~req_rpair[0][0]}
    || re_q[1] != {req_re[1] & req_rpair[1][0], req_re[1] & ~req_rpair[1][0]}
    || re_d[0] != re_q[0] || re_d[1] != re_q[1] |-> unit_clock_enable);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    we_q[0] != 2'd0 || we_q[1] != 2'd0 || re_q[0] != 2'd0 || re_q[1] != 2'd0 |-> unit_clock_enable);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) re_d[0] != 2'd0 || re_d[1] != 2'd0 |-> unit_clock_enable);

  // unit clock closed while the engine and the correlator leave the store alone
  // The reset is sampled with the rest, because disable iff would see
  // its new value at the release edge, against an enable sampled in reset.
  assert property (@(posedge clk) disable iff (!reset_seen)
    rst_n && (!eng_valid && !diag_we && !x_re && !y_re && we_q[0] == 2'd0 && we_q[1] == 2'd0
    && re_q[0] == 2'd0 && re_q[1] == 2'd0 && re_d[0] == 2'd0 && re_d[1] == 2'd0) |-> !unit_clock_enable);

endmodule
