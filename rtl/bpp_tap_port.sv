// Tap port

module bpp_tap_port (
  input  logic         quarter_clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // buffer and timing hand-off, levels from the core
  input  logic         tb_full,
  input  logic         handoff_full,
  input  logic [8:0]   handoff_offset,
  input  logic [7:0]   handoff_burst_id,

  // tap buffer read
  output logic         tb_re,
  output logic [7:0]   tb_raddr,
  input  logic [191:0] tb_rdata,

  // tap bus
  output logic         tap_valid,
  output logic [7:0]   tap_addr,
  output logic [191:0] tap_data,
  output logic [8:0]   tap_timing,
  output logic [7:0]   tap_burst_id,
  input  logic         tap_ready,

  // event to the core after word 255 is taken
  output logic         tap_sent
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_SENDING,
    PORT_RELEASE
  } port_state_t;

  port_state_t state;
  logic [8:0]  next_word;
  logic        load;
  logic        last_taken;
  logic        unit_clock_enable;
  logic        unit_clk;

  // The buffer reads tb_raddr at the middle half edge of every quarter cycle,
  // so tb_rdata holds the word at tb_raddr by the next quarter edge. Each
  // word taken by the bus is replaced at once from tb_rdata.
  assign load       = (state == PORT_SENDING) & ~next_word[8] & (~tap_valid | tap_ready);
  assign last_taken = tap_valid & tap_ready & (tap_addr == 8'd255);

  // Open the unit clock in reset, when both sides are full and until the
  // port has released them. The port state stays on the free clock.
  assign unit_clock_enable = ~rst_n | (state != PORT_IDLE) | (tb_full & handoff_full);

  bpp_clock_gate u_unit_gate (
    .clk         (quarter_clk),
    .enable      (unit_clock_enable),
    .test_enable (test_mode),
    .gclk        (unit_clk)
  );

  // port state
  always_ff @(posedge quarter_clk) begin
    if (!rst_n) begin
      state    <= PORT_IDLE;
      tap_sent <= 1'b0;
    end else begin
      tap_sent <= 1'b0;
      case (state)
        PORT_IDLE: begin
          if (tb_full && handoff_full) begin
            state <= PORT_SENDING;
          end
        end
        PORT_SENDING: begin
          if (last_taken) begin
            state    <= PORT_RELEASE;
            tap_sent <= 1'b1;
          end
        end
        default: begin
          if (!tb_full) begin
            state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // Buffer read address, one word ahead of the bus. It returns to word 0 in
  // the release state already, while the unit clock is still open.
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      next_word <= 9'd0;
      tb_re     <= 1'b0;
    end else if (state == PORT_IDLE) begin
      next_word <= 9'd0;
      tb_re     <= tb_full & handoff_full;
    end else if (state == PORT_RELEASE) begin
      next_word <= 9'd0;
    end else if (load) begin
      next_word <= next_word + 9'd1;
      tb_re     <= (next_word != 9'd255);
    end
  end

  assign tb_raddr = next_word[7:0];

  // bus registers
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      tap_valid    <= 1'b0;
      tap_addr     <= 8'd0;
      tap_data     <= '0;
      tap_timing   <= 9'd0;
      tap_burst_id <= 8'd0;
    end else begin
      if (state == PORT_IDLE && tb_full && handoff_full) begin
        tap_timing   <= handoff_offset;
        tap_burst_id <= handoff_burst_id;
      end
      if (load) begin
        tap_valid <= 1'b1;
        tap_addr  <= next_word[7:0];
        tap_data  <= tb_rdata;
      end else if (tap_ready) begin
        tap_valid <= 1'b0;
      end
    end
  end

  // Hold the checks off until this domain's reset has been seen, because the
  // simulation may start from a random state. Only the checks read the flag.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge quarter_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // unit clock open for every load, from the registers' own conditions
  assert property (@(posedge quarter_clk) disable iff (!reset_seen) !rst_n |-> unit_clock_enable);
  assert property (@(posedge quarter_clk) disable iff (!rst_n || !reset_seen)
    (state == PORT_IDLE && (next_word != 9'd0 || tb_re != (tb_full & handoff_full)))
    || (state == PORT_RELEASE && next_word != 9'd0) || load |-> unit_clock_enable);
  assert property (@(posedge quarter_clk) disable iff (!rst_n || !reset_seen)
    (state == PORT_IDLE && tb_full && handoff_full) || load || (tap_valid && tap_ready) |-> unit_clock_enable);

  // unit clock closed while idle and not both full
  // The reset is sampled with the rest, because disable iff would see
  // its new value at the release edge, against an enable sampled in reset.
  assert property (@(posedge quarter_clk) disable iff (!reset_seen)
    rst_n && (state == PORT_IDLE && !(tb_full && handoff_full)) |-> !unit_clock_enable);

endmodule
