// Sample store

module bpp_sample_store
  import bpp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         wr_en,
  input  logic         wr_bank,
  input  logic [7:0]   wr_addr,
  input  logic [255:0] wr_data,

  input  logic         pass_start,
  input  logic         pass_bank,
  output logic         pass_done,
  output logic         busy,

  output logic         smp_valid,
  output logic         smp_first,
  output logic         smp_pol,
  output logic [2:0]   smp_block,
  output logic [15:0]  smp_a_re,
  output logic [15:0]  smp_a_im,
  output logic [15:0]  smp_b_re,
  output logic [15:0]  smp_b_im
);

  // Each block is 32 groups of eight cycles and two reads. At one lane
  // every block pair Xj, Yj is followed by 32 idle groups, so that a pair
  // starts every 768 cycles while the correlator takes 512 cycles per Y block.
  localparam logic [6:0] PAIR_SLOTS = (BIN_LANES == 1) ? 7'd96 : 7'd64;

  logic         running;
  logic         read_bank;
  logic [2:0]   fetch_j;
  logic [6:0]   fetch_slot;
  logic         final_slot;
  logic [8:0]   fetch_group;
  logic [2:0]   step;
  logic         fetching;
  logic         rd_cmd;
  logic [7:0]   rd_addr;

  logic         bank_ce [2];
  logic         bank_we [2];
  logic [7:0]   bank_addr [2];
  logic [255:0] bank_wdata [2];
  logic [255:0] bank_rdata [2];
  logic [255:0] rdata_q [2];

  logic [127:0] pol_word;
  logic [127:0] next_a;
  logic [127:0] cur_a;
  logic [127:0] cur_b;
  logic         stream_on;
  logic [8:0]   out_group;
  logic         write_delayed;
  logic         unit_clock_enable;
  logic         unit_clk;

  // Open the unit clock in reset, for a pass, and for a write and the edge
  // after it, at which the bank takes the write.
  assign unit_clock_enable = ~rst_n | pass_start | running | stream_on | wr_en | write_delayed;

  bpp_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_clock_enable),
    .test_enable (test_mode),
    .gclk        (unit_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_delayed <= 1'b0;
    end else begin
      write_delayed <= wr_en;
    end
  end

  // pass flag, on the free clock because it opens the unit clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (pass_start) begin
      running <= 1'b1;
    end else if (running && step == 3'd7 && final_slot) begin
      running <= 1'b0;
    end
  end

  // read sequence, one slot of eight cycles per group
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      read_bank  <= 1'b0;
      fetch_j    <= 3'd0;
      fetch_slot <= 7'd0;
      final_slot <= 1'b0;
      step       <= 3'd0;
    end else if (pass_start) begin
      read_bank  <= pass_bank;
      fetch_j    <= 3'd0;
      fetch_slot <= 7'd0;
      final_slot <= 1'b0;
      step       <= 3'd0;
    end else if (running) begin
      step <= step + 3'd1;
      if (step == 3'd7) begin
        final_slot <= (fetch_j == 3'd6) & (fetch_slot == 7'd63);
        if (fetch_slot == PAIR_SLOTS - 7'd1) begin
          fetch_slot <= 7'd0;
          fetch_j    <= fetch_j + 3'd1;
        end else begin
          fetch_slot <= fetch_slot + 7'd1;
        end
      end
    end
  end

  // The slot after the last group of Y6 only streams that group out.
  assign fetching    = running & ~fetch_slot[6] & ~final_slot;
  assign fetch_group = {fetch_j, fetch_slot[5:0]};

  // word A at step 0, word B one block later at step 1
  assign rd_cmd  = fetching & (step[2:1] == 2'd0);
  assign rd_addr = step[0] ? {fetch_j + 3'd1, fetch_slot[4:0]} : {fetch_j, fetch_slot[4:0]};

  // register in front of each bank
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        bank_ce[b] <= (wr_en & (wr_bank == b[0])) | (rd_cmd & (read_bank == b[0]));
        bank_we[b] <= wr_en & (wr_bank == b[0]);
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (wr_en && wr_bank == b[0]) begin
        bank_addr[b]  <= wr_addr;
        bank_wdata[b] <= wr_data;
      end else if (rd_cmd && read_bank == b[0]) begin
        bank_addr[b] <= rd_addr;
      end
    end
  end

  // two banks of four macros
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar m = 0; m < 4; m++) begin : g_macro
      bpp_sram_sp_256x64 u_sram (
        .clk   (unit_clk),
        .ce    (bank_ce[b]),
        .we    (bank_we[b]),
        .addr  (bank_addr[b]),
        .wdata (bank_wdata[b][64*m +: 64]),
        .rdata (bank_rdata[b][64*m +: 64])
      );
    end
  end

  // capture read data at steps 2 and 3
  always_ff @(posedge unit_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (fetching && step[2:1] == 2'd1 && read_bank == b[0]) begin
        rdata_q[b] <= bank_rdata[b];
      end
    end
  end

  // select the polarization of the group
  assign pol_word = fetch_slot[5] ? rdata_q[read_bank][255:128] : rdata_q[read_bank][127:0];

  always_ff @(posedge unit_clk) begin
    if (fetching && step == 3'd3) begin
      next_a <= pol_word;
    end
  end

  // load a group at step 7, shift one sample a cycle otherwise
  always_ff @(posedge unit_clk) begin
    if (fetching && step == 3'd7) begin
      cur_a     <= next_a;
      cur_b     <= pol_word;
      out_group <= fetch_group;
    end else if (stream_on) begin
      cur_a <= {16'd0, cur_a[127:16]};
      cur_b <= {16'd0, cur_b[127:16]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_on <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      if (running && step == 3'd7) begin
        stream_on <= fetching;
      end
      pass_done <= running & (step == 3'd7) & final_slot;
    end
  end

  assign busy = running | stream_on;

  // stream to the engine, samples scaled by 128
  assign smp_valid = stream_on;
  assign smp_first = stream_on & (step == 3'd0) & (out_group[4:0] == 5'd0);
  assign smp_pol   = out_group[5];
  assign smp_block = out_group[8:6];
  assign smp_a_re  = {cur_a[7], cur_a[7:0], 7'd0};
  assign smp_a_im  = {cur_a[15], cur_a[15:8], 7'd0};
  assign smp_b_re  = {cur_b[7], cur_b[7:0], 7'd0};
  assign smp_b_im  = {cur_b[15], cur_b[15:8], 7'd0};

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
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) pass_start |-> !busy);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(wr_en && rd_cmd && wr_bank == read_bank));

  // unit clock open for every load, from the registers' own conditions
  assert property (@(posedge clk) disable iff (!reset_seen) !rst_n |-> unit_clock_enable);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) pass_start || running |-> unit_clock_enable);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) wr_en || rd_cmd |-> unit_clock_enable);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    bank_ce[0] != ((wr_en & ~wr_bank) | (rd_cmd & ~read_bank)) || bank_ce[1] != ((wr_en & wr_bank) | (rd_cmd & read_bank))
    || bank_we[0] != (wr_en & ~wr_bank) || bank_we[1] != (wr_en & wr_bank) |-> unit_clock_enable);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) bank_ce[0] || bank_ce[1] |-> unit_clock_enable);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (fetching && step[2:1] == 2'd1) || (fetching && step == 3'd3) || (fetching && step == 3'd7) || stream_on
    |-> unit_clock_enable);

  // unit clock closed while no pass runs and no write comes
  // The reset is sampled with the rest, because disable iff would see
  // its new value at the release edge, against an enable sampled in reset.
  assert property (@(posedge clk) disable iff (!reset_seen)
    rst_n && (!busy && !pass_start && !wr_en && !bank_ce[0] && !bank_ce[1]) |-> !unit_clock_enable);

endmodule
