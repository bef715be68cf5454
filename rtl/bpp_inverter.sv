// Channel inverter

module bpp_inverter
  import bpp_pkg::*;
(
  input  logic         half_clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // pass control
  input  logic         inv_start,
  input  logic [4:0]   tap_gain,
  output logic         inv_est_done,
  output logic         inv_done,

  // estimate store read
  output logic         est_re,
  output logic [6:0]   est_raddr0,
  output logic [6:0]   est_raddr1,
  input  logic [319:0] est_rdata0,
  input  logic [319:0] est_rdata1,

  // phasor table access while no pass runs
  input  logic         phasor_en,
  input  logic         phasor_we,
  input  logic [7:0]   phasor_addr,
  input  logic [63:0]  phasor_wdata,
  output logic [63:0]  phasor_rdata,

  // tap buffer write
  output logic         tb_we,
  output logic [7:0]   tb_addr,
  output logic [191:0] tb_wdata
);

  // Pass schedule, in half cycles after the start. Every lane takes one bin
  // per slot. With two lanes, slot 2m + h carries bin 2m + 256h in lane 0 and
  // the bin after it in lane 1. With one lane, slot 4m + 2h + l carries bin
  // 2m + 256h + l, and the even bin's taps wait one slot in a register so
  // that the tap word is written whole.
  // Both sets are read at every even slot for the determinant and again
  // LATE_TICK later for the adjugate, because holding the entries for 11
  // half cycles would take 3,500 registers. The estimate store
  // registers the read address, so the lanes take the data two ticks after
  // the read is issued.
  localparam int LANES         = BIN_LANES;
  localparam int SLOTS         = 512 / LANES;
  localparam int HALF_BIT      = (LANES == 1) ? 1 : 0;
  localparam int LATE_TICK     = 11;
  localparam int ESTIMATE_TICK = 2;
  localparam int ADJUGATE_TICK = LATE_TICK + ESTIMATE_TICK;
  localparam int PHASOR_TICK   = 11;
  localparam int WRITE_TICK    = 16;
  localparam int EST_DONE_TICK = ADJUGATE_TICK + SLOTS - 1;
  localparam int LAST_TICK     = WRITE_TICK + SLOTS;

  // Half edges from an estimate load in a lane to the last tap register that
  // it reaches, and the unit clock's hold after a pass, which covers it.
  localparam int LANE_DEPTH  = 14;
  localparam int DRAIN_TICKS = 16;

  logic         running;
  logic [9:0]   tick;
  logic [4:0]   pass_gain;

  logic [8:0]   late_slot;
  logic [8:0]   estimate_slot;
  logic [8:0]   adjugate_slot;
  logic [8:0]   load_slot;
  logic [8:0]   phasor_slot;
  logic [8:0]   write_slot;
  logic         early_read;
  logic         late_read;
  logic [8:0]   read_slot;
  logic [6:0]   read_step;
  logic [7:0]   pair_even;
  logic [7:0]   pair_odd;

  logic         estimate_first;
  logic         estimate_second;
  logic         adjugate_first;
  logic         adjugate_second;

  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [63:0]  ram_wdata;
  logic [63:0]  ram_rdata;

  logic [319:0]          lane_word [LANES];
  logic [32*LANES-1:0]   phasor_q;
  logic [95:0]           lane_taps [LANES];

  logic [4:0]            drain;
  logic                  table_delayed;
  logic                  unit_clock_enable;
  logic                  unit_clk;

  // true while tick is within the slots after a schedule offset
  function automatic logic in_window(input logic [9:0] value, input int offset);
    in_window = (value >= 10'(offset)) && (value < 10'(offset + SLOTS));
  endfunction

  // step m and half h of a slot
  function automatic logic [6:0] slot_step(input logic [8:0] slot);
    slot_step = 7'(slot >> (HALF_BIT + 1));
  endfunction

  function automatic logic slot_half(input logic [8:0] slot);
    slot_half = slot[HALF_BIT];
  endfunction

  // Open the unit clock in reset, for a pass until the lanes have settled,
  // and for a table access and the edge at which the macro takes it. The
  // pass flag and the hold counter stay on the free clock.
  assign unit_clock_enable = ~rst_n | inv_start | running | (drain != 5'd0) | phasor_en | table_delayed;

  bpp_clock_gate u_unit_gate (
    .clk         (half_clk),
    .enable      (unit_clock_enable),
    .test_enable (test_mode),
    .gclk        (unit_clk)
  );

  // pass flag, hold counter and table access
  always_ff @(posedge half_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (!running) begin
      if (inv_start) begin
        running <= 1'b1;
      end
    end else if (tick == 10'(LAST_TICK)) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge half_clk) begin
    if (!rst_n) begin
      drain <= 5'd0;
    end else if (running) begin
      drain <= 5'(DRAIN_TICKS);
    end else if (drain != 5'd0) begin
      drain <= drain - 5'd1;
    end
  end

  always_ff @(posedge half_clk) begin
    if (!rst_n) begin
      table_delayed <= 1'b0;
    end else begin
      table_delayed <= phasor_en;
    end
  end

  // pass tick counter
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      tick <= 10'd0;
    end else if (!running) begin
      if (inv_start) begin
        tick <= 10'd0;
      end
    end else if (tick != 10'(LAST_TICK)) begin
      tick <= tick + 10'd1;
    end
  end

  // keep the gain that the pass started with
  always_ff @(posedge unit_clk) begin
    if (!running && inv_start) begin
      pass_gain <= tap_gain;
    end
  end

  // slot of each schedule point
  assign late_slot     = 9'(tick - 10'(LATE_TICK));
  assign estimate_slot = 9'(tick - 10'(ESTIMATE_TICK));
  assign adjugate_slot = 9'(tick - 10'(ADJUGATE_TICK));
  assign phasor_slot   = 9'(tick - 10'(PHASOR_TICK));
  assign write_slot    = 9'(tick - 10'(WRITE_TICK));

  // even ticks read for the determinant, odd ticks for the adjugate
  assign early_read = running & ~tick[0] & in_window(tick, 0);
  assign late_read  = running & tick[0] & in_window(tick, LATE_TICK);
  assign read_slot  = tick[0] ? late_slot : tick[8:0];
  assign read_step  = slot_step(read_slot);

  // pairs bitrev8(2m) and bitrev8(2m) + 128, which sit in different sets
  assign pair_even = bitrev8({read_step, 1'b0});
  assign pair_odd  = pair_even | 8'h80;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      est_re <= 1'b0;
    end else begin
      est_re <= early_read | late_read;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (pair_even[0] ^ pair_even[7]) begin
      est_raddr0 <= pair_odd[7:1];
      est_raddr1 <= pair_even[7:1];
    end else begin
      est_raddr0 <= pair_even[7:1];
      est_raddr1 <= pair_odd[7:1];
    end
  end

  // lane loads of the first bin and of the held bin
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      estimate_first  <= 1'b0;
      estimate_second <= 1'b0;
      adjugate_first  <= 1'b0;
      adjugate_second <= 1'b0;
    end else begin
      estimate_first  <= running & in_window(tick, ESTIMATE_TICK) & ~estimate_slot[0];
      estimate_second <= running & in_window(tick, ESTIMATE_TICK) & estimate_slot[0];
      adjugate_first  <= running & in_window(tick, ADJUGATE_TICK) & ~adjugate_slot[0];
      adjugate_second <= running & in_window(tick, ADJUGATE_TICK) & adjugate_slot[0];
    end
  end

  // Determinant loads fall on odd ticks and adjugate loads on even ones, so
  // the slot of the load that comes next follows from the tick alone.
  assign load_slot = tick[0] ? adjugate_slot : estimate_slot;

  if (LANES == 2) begin : g_two_words
    assign lane_word[0] = est_rdata0;
    assign lane_word[1] = est_rdata1;
  end else begin : g_one_word
    logic word_swap;
    logic word_half;

    // Pair bitrev8(2m) lies in set m[6], so the first bin comes from that
    // set and the held bin from the other, both from half h.
    always_ff @(posedge unit_clk) begin
      word_swap <= load_slot[HALF_BIT + 7];
      word_half <= slot_half(load_slot);
    end

    always_comb begin
      logic [319:0] first_set;
      logic [319:0] second_set;
      first_set  = word_swap ? est_rdata1 : est_rdata0;
      second_set = word_swap ? est_rdata0 : est_rdata1;
      if (word_half) begin
        lane_word[0] = {second_set[319:160], first_set[319:160]};
      end else begin
        lane_word[0] = {second_set[159:0], first_set[159:0]};
      end
    end
  end

  // phasor table port, read by the pass and otherwise by the table loader
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else if (running) begin
      ram_ce <= in_window(tick, PHASOR_TICK);
      ram_we <= 1'b0;
    end else begin
      ram_ce <= phasor_en;
      ram_we <= phasor_en & phasor_we;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (running) begin
      ram_addr <= {slot_half(phasor_slot), slot_step(phasor_slot)};
    end else if (phasor_en) begin
      ram_addr <= phasor_addr;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (phasor_en) begin
      ram_wdata <= phasor_wdata;
    end
  end

  bpp_sram_sp_256x64 u_phasor (
    .clk   (unit_clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  assign phasor_rdata = ram_rdata;

  if (LANES == 2) begin : g_two_phasors
    logic phasor_swap;

    // Lane j takes set j, which holds the odd bins when m[6] is set, so the
    // phasor halves and the tap halves are swapped for those steps.
    always_ff @(posedge unit_clk) begin
      phasor_swap <= ram_addr[6];
    end

    always_ff @(posedge unit_clk) begin
      if (running) begin
        if (phasor_swap) begin
          phasor_q <= {ram_rdata[31:0], ram_rdata[63:32]};
        end else begin
          phasor_q <= ram_rdata;
        end
      end
    end
  end else begin : g_one_phasor
    logic ram_odd;
    logic phasor_odd;

    // word m holds bins 2m and 2m + 1, read once for each
    always_ff @(posedge unit_clk) begin
      ram_odd    <= phasor_slot[0];
      phasor_odd <= ram_odd;
    end

    // Take the phasor during a pass only, so that a table read between
    // passes leaves the lanes alone.
    always_ff @(posedge unit_clk) begin
      if (running) begin
        if (phasor_odd) begin
          phasor_q <= ram_rdata[63:32];
        end else begin
          phasor_q <= ram_rdata[31:0];
        end
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    bpp_inverter_lane u_lane (
      .clk             (unit_clk),
      .estimate_word   (lane_word[lane]),
      .estimate_first  (estimate_first),
      .estimate_second (estimate_second),
      .adjugate_first  (adjugate_first),
      .adjugate_second (adjugate_second),
      .phasor          (phasor_q[32 * lane +: 32]),
      .tap_gain        (pass_gain),
      .taps            (lane_taps[lane])
    );
  end

  // tap buffer write, word m then word m + 128
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      tb_we <= 1'b0;
    end else begin
      tb_we <= running & in_window(tick, WRITE_TICK) & (LANES == 2 || write_slot[0]);
    end
  end

  always_ff @(posedge unit_clk) begin
    tb_addr <= {slot_half(write_slot), slot_step(write_slot)};
  end

  if (LANES == 2) begin : g_two_taps
    always_ff @(posedge unit_clk) begin
      if (write_slot[7]) begin
        tb_wdata <= {lane_taps[0], lane_taps[1]};
      end else begin
        tb_wdata <= {lane_taps[1], lane_taps[0]};
      end
    end
  end else begin : g_one_tap
    logic [95:0] even_taps;

    // hold the even bin, then write it beside the odd one
    always_ff @(posedge unit_clk) begin
      if (!write_slot[0]) begin
        even_taps <= lane_taps[0];
      end
      tb_wdata <= {lane_taps[0], even_taps};
    end
  end

  // events to the core, each one half cycle long
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      inv_est_done <= 1'b0;
      inv_done     <= 1'b0;
    end else begin
      inv_est_done <= running & (tick == 10'(EST_DONE_TICK));
      inv_done     <= running & (tick == 10'(LAST_TICK));
    end
  end

  // Hold the checks off until this domain's reset has been seen, because the
  // simulation may start from a random state. Only the checks read the flag.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge half_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The registers that load on every edge follow the tick, the phasor, the
  // gain and the lanes' entry registers. Count the edges over which a change
  // of these can still move them.
  logic [10+32*LANES+4:0] sources;
  logic [10+32*LANES+4:0] sources_seen;
  logic                   sources_moved;
  logic                   lane_entry;
  logic [4:0]             settle_edges;
  logic [5:0]             idle_edges;

  initial settle_edges = 5'd0;
  initial idle_edges = 6'd0;

  assign sources       = {tick, phasor_q, pass_gain};
  assign sources_moved = (sources != sources_seen);
  assign lane_entry    = estimate_first | estimate_second | adjugate_first | adjugate_second;

  always @(posedge half_clk) begin
    sources_seen <= sources;
    if (lane_entry) begin
      settle_edges <= 5'(LANE_DEPTH);
    end else if (sources_moved) begin
      settle_edges <= 5'(LANE_DEPTH - 1);
    end else if (settle_edges != 5'd0) begin
      settle_edges <= settle_edges - 5'd1;
    end
  end

  // half edges since the last pass or table access
  always @(posedge half_clk) begin
    if (running || inv_start || phasor_en) begin
      idle_edges <= 6'd0;
    end else if (idle_edges != 6'd63) begin
      idle_edges <= idle_edges + 6'd1;
    end
  end

  // unit clock open for every load, from the registers' own conditions
  assert property (@(posedge half_clk) disable iff (!reset_seen) !rst_n |-> unit_clock_enable);
  assert property (@(posedge half_clk) disable iff (!rst_n || !reset_seen)
    (!running && inv_start) || (running && tick != 10'(LAST_TICK)) |-> unit_clock_enable);
  assert property (@(posedge half_clk) disable iff (!rst_n || !reset_seen)
    est_re != (early_read | late_read)
    || estimate_first != (running & in_window(tick, ESTIMATE_TICK) & ~estimate_slot[0])
    || estimate_second != (running & in_window(tick, ESTIMATE_TICK) & estimate_slot[0])
    || adjugate_first != (running & in_window(tick, ADJUGATE_TICK) & ~adjugate_slot[0])
    || adjugate_second != (running & in_window(tick, ADJUGATE_TICK) & adjugate_slot[0]) |-> unit_clock_enable);
  assert property (@(posedge half_clk) disable iff (!rst_n || !reset_seen)
    ram_ce != (running ? in_window(tick, PHASOR_TICK) : phasor_en)
    || ram_we != (!running & phasor_en & phasor_we) || running || phasor_en || ram_ce |-> unit_clock_enable);
  assert property (@(posedge half_clk) disable iff (!rst_n || !reset_seen)
    tb_we != (running & in_window(tick, WRITE_TICK) & (LANES == 2 || write_slot[0]))
    || inv_est_done != (running & (tick == 10'(EST_DONE_TICK)))
    || inv_done != (running & (tick == 10'(LAST_TICK))) |-> unit_clock_enable);
  assert property (@(posedge half_clk) disable iff (!rst_n || !reset_seen)
    lane_entry || sources_moved || settle_edges != 5'd0 |-> unit_clock_enable);

  // unit clock closed once no pass or table access has come for 32 half cycles
  // The reset is sampled with the rest, because disable iff would see
  // its new value at the release edge, against an enable sampled in reset.
  assert property (@(posedge half_clk) disable iff (!reset_seen)
    rst_n && (idle_edges >= 6'd32 && !inv_start && !phasor_en) |-> !unit_clock_enable);

endmodule
