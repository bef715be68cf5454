// Burst capture

module bpp_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         rx_valid,
  input  logic [255:0] rx_data,
  input  logic [7:0]   rx_burst_id,
  input  logic         burst_window,

  input  logic         enable,
  input  logic         bank_take,
  input  logic         bank_release,

  output logic         wr_en,
  output logic         wr_bank,
  output logic [7:0]   wr_addr,
  output logic [255:0] wr_data,

  output logic [1:0]   bank0_state,
  output logic [1:0]   bank1_state,
  output logic         head_full,
  output logic         head_bank,
  output logic [7:0]   head_burst_id,
  output logic         drop_full,
  output logic         drop_short
);

  localparam logic [1:0] FREE    = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL    = 2'd2;
  localparam logic [1:0] READING = 2'd3;

  logic         rx_valid_q;
  logic [255:0] rx_data_q;
  logic [7:0]   rx_burst_id_q;
  logic         burst_window_q;
  logic         window_prev;
  logic         rise;

  logic [1:0]   state [2];
  logic [7:0]   burst_id [2];
  logic         fill_bank;
  logic [7:0]   beat;
  logic         filling;
  logic [1:0]   bank_free;
  logic         claim;
  logic         claim_bank;
  logic         fill_beat;
  logic         fill_last;
  logic         fill_short;
  logic [1:0]   now_full;
  logic [1:0]   state_next [2];
  logic         head_next;
  logic         read_bank;
  logic         unit_clock_enable;
  logic         unit_clk;

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid_q     <= 1'b0;
      burst_window_q <= 1'b0;
    end else begin
      rx_valid_q     <= rx_valid;
      burst_window_q <= burst_window;
    end
  end

  // Take the data only inside a window, and the id in every window cycle,
  // so that the id of a rise is the one of its own cycle.
  always_ff @(posedge unit_clk) begin
    if (rx_valid && burst_window) begin
      rx_data_q <= rx_data;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (burst_window) begin
      rx_burst_id_q <= rx_burst_id;
    end
  end

  // window rise, armed only by a low level seen while enabled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_prev <= 1'b1;
    end else if (!enable) begin
      window_prev <= 1'b1;
    end else begin
      window_prev <= burst_window_q;
    end
  end

  assign rise = burst_window_q & ~window_prev;

  // claim a free bank, bank 0 first
  assign claim      = rise & (bank_free[0] | bank_free[1]);
  assign claim_bank = ~bank_free[0];

  // fill beats, ended early by a low window
  assign fill_beat  = filling & burst_window_q & rx_valid_q;
  assign fill_last  = fill_beat & (beat == 8'd255);
  assign fill_short = filling & ~burst_window_q;

  // open the unit clock in reset, inside a window and while a bank changes
  assign unit_clock_enable = ~rst_n | burst_window | rise | filling | bank_take | bank_release;

  bpp_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_clock_enable),
    .test_enable (test_mode),
    .gclk        (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      beat      <= 8'd0;
      fill_bank <= 1'b0;
    end else if (claim) begin
      beat      <= {7'd0, rx_valid_q};
      fill_bank <= claim_bank;
    end else if (fill_beat) begin
      beat <= beat + 8'd1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (claim) begin
      burst_id[claim_bank] <= rx_burst_id_q;
    end
  end

  // bank states
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      now_full[b] = fill_last & (fill_bank == b[0]);
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      state_next[b] = state[b];
      if (claim && claim_bank == b[0]) begin
        state_next[b] = FILLING;
      end else if (now_full[b]) begin
        state_next[b] = FULL;
      end else if (fill_short && fill_bank == b[0]) begin
        state_next[b] = FREE;
      end else if (bank_take && head_bank == b[0]) begin
        state_next[b] = READING;
      end else if (bank_release && read_bank == b[0]) begin
        state_next[b] = FREE;
      end
    end
  end

  // the oldest full bank is read first
  always_comb begin
    head_next = head_bank;
    if (bank_take) begin
      if (state_next[~head_bank] == FULL) begin
        head_next = ~head_bank;
      end
    end else if (now_full[~head_bank] && state[head_bank] != FULL) begin
      head_next = ~head_bank;
    end
  end

  // Decode the flags from the next state, so that the write path starts at registers.
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      state[0]     <= FREE;
      state[1]     <= FREE;
      bank_free[0] <= 1'b1;
      bank_free[1] <= 1'b1;
      head_bank    <= 1'b0;
      head_full    <= 1'b0;
    end else begin
      state[0]     <= state_next[0];
      state[1]     <= state_next[1];
      bank_free[0] <= (state_next[0] == FREE);
      bank_free[1] <= (state_next[1] == FREE);
      head_bank    <= head_next;
      head_full    <= (state_next[head_next] == FULL);
    end
  end

  // The filling flag opens the unit clock, so it stays on the free clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling <= 1'b0;
    end else begin
      filling <= (state_next[0] == FILLING) | (state_next[1] == FILLING);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      read_bank <= 1'b0;
    end else if (bank_take) begin
      read_bank <= head_bank;
    end
  end

  assign head_burst_id = burst_id[head_bank];

  // write request, registered again in front of each bank
  assign wr_en   = fill_beat | (claim & rx_valid_q);
  assign wr_bank = claim ? claim_bank : fill_bank;
  assign wr_addr = claim ? 8'd0 : beat;
  assign wr_data = rx_data_q;

  assign bank0_state = state[0];
  assign bank1_state = state[1];

  // drop events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_full  <= 1'b0;
      drop_short <= 1'b0;
    end else begin
      drop_full  <= rise & ~claim;
      drop_short <= fill_short;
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

  // interlock checks
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(claim && filling));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) bank_take |-> head_full);

  // unit clock open for every load, from the registers' own conditions
  assert property (@(posedge clk) disable iff (!reset_seen) !rst_n |-> unit_clock_enable);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) rx_valid && burst_window |-> unit_clock_enable);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) burst_window |-> unit_clock_enable);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) claim || fill_beat || bank_take |-> unit_clock_enable);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    state_next[0] != state[0] || state_next[1] != state[1] || head_next != head_bank
    || bank_free[0] != (state_next[0] == FREE) || bank_free[1] != (state_next[1] == FREE)
    || head_full != (state_next[head_next] == FULL) |-> unit_clock_enable);

  // unit clock closed between bursts
  // The reset is sampled with the rest, because disable iff would see
  // its new value at the release edge, against an enable sampled in reset.
  assert property (@(posedge clk) disable iff (!reset_seen)
    rst_n && (state[0] != FILLING && state[1] != FILLING && !burst_window && !burst_window_q && !bank_take && !bank_release) |-> !unit_clock_enable);

endmodule
