// Channel inverter

module bpp_inverter
  import bpp_pkg::*;
(
  input  logic         half_clk,
  input  logic         rst_n,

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

  // Pass schedule, in half cycles after the start. Slot s = 2m + h carries
  // bin 2m + 256h in lane 0 and the bin after it in lane 1. Both sets are read
  // for step m at tick 2m for the determinant and again at tick 2m + 11 for
  // the adjugate, because holding the entries for 11 half cycles would take
  // 3,500 registers. The estimate store registers the read address, so the
  // lanes take the data two ticks after the read is issued.
  localparam int SLOTS         = 256;
  localparam int LATE_TICK     = 11;
  localparam int ESTIMATE_TICK = 2;
  localparam int ADJUGATE_TICK = LATE_TICK + ESTIMATE_TICK;
  localparam int PHASOR_TICK   = 11;
  localparam int WRITE_TICK    = 16;
  localparam int EST_DONE_TICK = ADJUGATE_TICK + SLOTS - 1;
  localparam int LAST_TICK     = WRITE_TICK + SLOTS;

  logic         running;
  logic [8:0]   tick;
  logic [4:0]   pass_gain;

  logic [7:0]   late_slot;
  logic [7:0]   estimate_slot;
  logic [7:0]   adjugate_slot;
  logic [7:0]   phasor_slot;
  logic [7:0]   write_slot;
  logic         early_read;
  logic         late_read;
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
  logic         phasor_swap;
  logic [63:0]  phasor_q;

  logic [95:0]  lane_taps [2];

  // true while tick is within the 256 slots after a schedule offset
  function automatic logic in_window(input logic [8:0] value, input int offset);
    in_window = (value >= 9'(offset)) && (value < 9'(offset + SLOTS));
  endfunction

  // pass state and tick counter
  always_ff @(posedge half_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      tick    <= 9'd0;
    end else if (!running) begin
      if (inv_start) begin
        running <= 1'b1;
        tick    <= 9'd0;
      end
    end else if (tick == 9'(LAST_TICK)) begin
      running <= 1'b0;
    end else begin
      tick <= tick + 9'd1;
    end
  end

  // keep the gain that the pass started with
  always_ff @(posedge half_clk) begin
    if (!running && inv_start) begin
      pass_gain <= tap_gain;
    end
  end

  // slot of each schedule point
  assign late_slot     = 8'(tick - 9'(LATE_TICK));
  assign estimate_slot = 8'(tick - 9'(ESTIMATE_TICK));
  assign adjugate_slot = 8'(tick - 9'(ADJUGATE_TICK));
  assign phasor_slot   = 8'(tick - 9'(PHASOR_TICK));
  assign write_slot    = 8'(tick - 9'(WRITE_TICK));

  // even ticks read for the determinant, odd ticks for the adjugate
  assign early_read = running & ~tick[0] & in_window(tick, 0);
  assign late_read  = running & tick[0] & in_window(tick, LATE_TICK);
  assign read_step  = tick[0] ? late_slot[7:1] : tick[7:1];

  // pairs bitrev8(2m) and bitrev8(2m) + 128, which sit in different sets
  assign pair_even = bitrev8({read_step, 1'b0});
  assign pair_odd  = pair_even | 8'h80;

  always_ff @(posedge half_clk) begin
    if (!rst_n) begin
      est_re <= 1'b0;
    end else begin
      est_re <= early_read | late_read;
    end
  end

  always_ff @(posedge half_clk) begin
    if (pair_even[0] ^ pair_even[7]) begin
      est_raddr0 <= pair_odd[7:1];
      est_raddr1 <= pair_even[7:1];
    end else begin
      est_raddr0 <= pair_even[7:1];
      est_raddr1 <= pair_odd[7:1];
    end
  end

  // lane loads of bin A and of the held bin B
  always_ff @(posedge half_clk) begin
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

  // phasor table port, read by the pass and otherwise by the table loader
  always_ff @(posedge half_clk) begin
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

  always_ff @(posedge half_clk) begin
    if (running) begin
      ram_addr <= {phasor_slot[0], phasor_slot[7:1]};
    end else begin
      ram_addr <= phasor_addr;
    end
  end

  always_ff @(posedge half_clk) begin
    if (phasor_en) begin
      ram_wdata <= phasor_wdata;
    end
  end

  bpp_sram_sp_256x64 u_phasor (
    .clk   (half_clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  assign phasor_rdata = ram_rdata;

  // Lane j takes set j, which holds the odd bins when m[6] is set, so the
  // phasor halves and the tap halves are swapped for those steps.
  always_ff @(posedge half_clk) begin
    phasor_swap <= ram_addr[6];
    if (phasor_swap) begin
      phasor_q <= {ram_rdata[31:0], ram_rdata[63:32]};
    end else begin
      phasor_q <= ram_rdata;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    bpp_inverter_lane u_lane (
      .clk             (half_clk),
      .estimate_word   (lane == 0 ? est_rdata0 : est_rdata1),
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
  always_ff @(posedge half_clk) begin
    if (!rst_n) begin
      tb_we <= 1'b0;
    end else begin
      tb_we <= running & in_window(tick, WRITE_TICK);
    end
  end

  always_ff @(posedge half_clk) begin
    tb_addr <= {write_slot[0], write_slot[7:1]};
    if (write_slot[7]) begin
      tb_wdata <= {lane_taps[0], lane_taps[1]};
    end else begin
      tb_wdata <= {lane_taps[1], lane_taps[0]};
    end
  end

  // events to the core, each one half cycle long
  always_ff @(posedge half_clk) begin
    if (!rst_n) begin
      inv_est_done <= 1'b0;
      inv_done     <= 1'b0;
    end else begin
      inv_est_done <= running & (tick == 9'(EST_DONE_TICK));
      inv_done     <= running & (tick == 9'(LAST_TICK));
    end
  end

endmodule
