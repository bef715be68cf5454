// Burst schedule and interlocks

module bpp_control
  import bpp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [1:0]       phase,

  // register access from the bridge
  input  logic             reg_req,
  input  logic [15:0]      reg_addr,
  input  logic             reg_write,
  input  logic [31:0]      reg_wdata,
  output logic             reg_done,
  output logic [31:0]      reg_rdata,
  output logic             reg_error,
  output logic             enable,
  output logic [4:0]       pass_gain,

  // capture
  input  logic [1:0]       bank0_state,
  input  logic [1:0]       bank1_state,
  input  logic             head_full,
  input  logic             head_bank,
  input  logic [7:0]       head_burst_id,
  input  logic             drop_full,
  input  logic             drop_short,

  // sample store
  output logic             pass_start,
  output logic             pass_bank,
  input  logic             pass_done,
  input  logic             sample_busy,
  input  logic             smp_valid,
  input  logic             smp_first,
  input  logic             smp_pol,
  input  logic [2:0]       smp_block,
  input  logic [15:0]      smp_a_re,
  input  logic [15:0]      smp_a_im,
  input  logic [15:0]      smp_b_re,
  input  logic [15:0]      smp_b_im,

  // engine input
  output logic             fft_in_valid,
  output logic             fft_in_start,
  output logic [TAG_W-1:0] fft_in_tag,
  output logic             fft_in_inverse,
  output logic [15:0]      fft_in_a_re,
  output logic [15:0]      fft_in_a_im,
  output logic [15:0]      fft_in_b_re,
  output logic [15:0]      fft_in_b_im,
  input  logic             fft_busy,

  // correlator
  input  logic             est_full,
  input  logic             diag_done,
  input  logic             corr_busy,
  output logic             ifft_start,
  input  logic             ifft_valid,
  input  logic             ifft_first,
  input  logic [15:0]      ifft_a_re,
  input  logic [15:0]      ifft_a_im,
  input  logic [15:0]      ifft_b_re,
  input  logic [15:0]      ifft_b_im,
  output logic             pre_en,
  output logic             pre_we,
  output logic [7:0]       pre_addr,
  output logic [63:0]      pre_wdata,
  input  logic [63:0]      pre_rdata,
  output logic             est_owner_inverter,

  // peak and hand-off register
  input  logic             peak_done,
  input  logic             peak_busy,
  output logic [7:0]       ifft_burst_id,
  input  logic             handoff_full,
  output logic             handoff_clear,

  // inverter, half clock events
  output logic             inv_start,
  input  logic             inv_est_done,
  input  logic             inv_done,
  output logic             phasor_en,
  output logic             phasor_we,
  output logic [7:0]       phasor_addr,
  output logic [63:0]      phasor_wdata,
  input  logic [63:0]      phasor_rdata,

  // tap side, quarter clock events
  output logic             tb_full,
  input  logic             tap_sent
);

  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_FORWARD,
    SEQ_WAIT_DIAG,
    SEQ_IFFT
  } seq_state_t;

  typedef enum logic [1:0] {
    EST_FREE,
    EST_ACCUM,
    EST_FULL,
    EST_READING
  } est_state_t;

  typedef enum logic [1:0] {
    TB_FREE,
    TB_WRITING,
    TB_FULL
  } tb_state_t;

  logic       half_next;
  logic       half_now;
  logic       quarter_now;
  logic       inv_est_done_event;
  logic       inv_done_event;
  logic       tap_sent_event;

  seq_state_t seq_state;
  est_state_t est_state;
  tb_state_t  tb_state;
  logic       diag_ready;
  logic       ifft_pending;
  logic [7:0] ifft_count;
  logic [7:0] pass_burst_id;
  logic       start_pass;
  logic       start_ifft;
  logic       start_inverter;
  logic       idle;
  logic [4:0] tap_gain;
  logic       unit_clock_enable;
  logic       unit_clk;

  // phase decode for the divided clocks
  assign half_next   = phase[0];
  assign half_now    = ~phase[0];
  assign quarter_now = (phase == 2'd0);

  // take each slow event once, right after its edge
  assign inv_est_done_event = inv_est_done & half_now;
  assign inv_done_event     = inv_done & half_now;
  assign tap_sent_event     = tap_sent & quarter_now;

  // start conditions
  assign start_pass     = (seq_state == SEQ_IDLE) & head_full & (est_state == EST_FREE);
  assign start_ifft     = (seq_state == SEQ_WAIT_DIAG) & diag_ready & ~handoff_full & ~ifft_pending;
  assign start_inverter = half_now & (est_state == EST_FULL) & (tb_state == TB_FREE);

  // Open the unit clock in reset, for a pass of the sequencer, for the
  // engine feed and its last edge, and for the events that the sequencer
  // takes. The sequencer state, the resource states, the feed's valid and
  // the inverter start stay on the free clock.
  assign unit_clock_enable = ~rst_n | start_pass | (seq_state != SEQ_IDLE) | diag_done | peak_done
                           | smp_valid | ifft_valid | fft_in_valid | start_inverter;

  bpp_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_clock_enable),
    .test_enable (test_mode),
    .gclk        (unit_clk)
  );

  // pass sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_state <= SEQ_IDLE;
    end else begin
      case (seq_state)
        SEQ_IDLE: begin
          if (start_pass) begin
            seq_state <= SEQ_FORWARD;
          end
        end
        SEQ_FORWARD: begin
          if (pass_done) begin
            seq_state <= SEQ_WAIT_DIAG;
          end
        end
        SEQ_WAIT_DIAG: begin
          if (start_ifft) begin
            seq_state <= SEQ_IFFT;
          end
        end
        SEQ_IFFT: begin
          if (ifft_valid && ifft_count == 8'd255) begin
            seq_state <= SEQ_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      pass_start <= 1'b0;
      pass_bank  <= 1'b0;
      ifft_start <= 1'b0;
      ifft_count <= 8'd0;
    end else begin
      pass_start <= start_pass;
      ifft_start <= start_ifft;
      if (start_pass) begin
        pass_bank <= head_bank;
      end
      if (start_ifft) begin
        ifft_count <= 8'd0;
      end else if (seq_state == SEQ_IFFT && ifft_valid) begin
        ifft_count <= ifft_count + 8'd1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (start_pass) begin
      pass_burst_id <= head_burst_id;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (start_ifft) begin
      ifft_burst_id <= pass_burst_id;
    end
  end

  // diagonal sums written, inverse transform outstanding
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      diag_ready   <= 1'b0;
      ifft_pending <= 1'b0;
    end else begin
      if (diag_done) begin
        diag_ready <= 1'b1;
      end else if (start_ifft) begin
        diag_ready <= 1'b0;
      end
      if (start_ifft) begin
        ifft_pending <= 1'b1;
      end else if (peak_done) begin
        ifft_pending <= 1'b0;
      end
    end
  end

  // engine feed, forward samples or diagonal sums
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fft_in_valid <= 1'b0;
      fft_in_start <= 1'b0;
    end else begin
      fft_in_valid <= smp_valid | ifft_valid;
      fft_in_start <= smp_first | ifft_first;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (ifft_valid) begin
      fft_in_tag     <= 5'b10000;
      fft_in_inverse <= 1'b1;
      fft_in_a_re    <= ifft_a_re;
      fft_in_a_im    <= ifft_a_im;
      fft_in_b_re    <= ifft_b_re;
      fft_in_b_im    <= ifft_b_im;
    end else begin
      fft_in_tag     <= {1'b0, smp_pol, smp_block};
      fft_in_inverse <= 1'b0;
      fft_in_a_re    <= smp_a_re;
      fft_in_a_im    <= smp_a_im;
      fft_in_b_re    <= smp_b_re;
      fft_in_b_im    <= smp_b_im;
    end
  end

  // estimate store, owned by the inverter once full
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      est_state          <= EST_FREE;
      est_owner_inverter <= 1'b0;
    end else begin
      case (est_state)
        EST_FREE: begin
          if (start_pass) begin
            est_state <= EST_ACCUM;
          end
        end
        EST_ACCUM: begin
          if (est_full) begin
            est_state          <= EST_FULL;
            est_owner_inverter <= 1'b1;
          end
        end
        EST_FULL: begin
          if (start_inverter) begin
            est_state <= EST_READING;
          end
        end
        EST_READING: begin
          if (inv_est_done_event) begin
            est_state          <= EST_FREE;
            est_owner_inverter <= 1'b0;
          end
        end
      endcase
    end
  end

  // tap buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tb_state <= TB_FREE;
      tb_full  <= 1'b0;
    end else begin
      case (tb_state)
        TB_FREE: begin
          if (start_inverter) begin
            tb_state <= TB_WRITING;
          end
        end
        TB_WRITING: begin
          if (inv_done_event) begin
            tb_state <= TB_FULL;
            tb_full  <= 1'b1;
          end
        end
        default: begin
          if (tap_sent_event) begin
            tb_state <= TB_FREE;
            tb_full  <= 1'b0;
          end
        end
      endcase
    end
  end

  assign handoff_clear = tap_sent_event;

  // inverter start, asserted for the core cycle before a half edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_start <= 1'b0;
    end else begin
      inv_start <= start_inverter;
    end
  end

  // a TAP_GAIN write takes effect from the next inverter pass
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      pass_gain <= 5'd24;
    end else if (start_inverter) begin
      pass_gain <= tap_gain;
    end
  end

  // every resource free and every pipeline empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= (bank0_state == 2'd0) & (bank1_state == 2'd0)
            & (seq_state == SEQ_IDLE) & (est_state == EST_FREE) & (tb_state == TB_FREE)
            & ~diag_ready & ~ifft_pending & ~handoff_full
            & ~sample_busy & ~fft_busy & ~corr_busy & ~peak_busy;
    end
  end

  bpp_control_registers u_registers (
    .clk          (clk),
    .rst_n        (rst_n),
    .half_next    (half_next),
    .reg_req      (reg_req),
    .reg_addr     (reg_addr),
    .reg_write    (reg_write),
    .reg_wdata    (reg_wdata),
    .reg_done     (reg_done),
    .reg_rdata    (reg_rdata),
    .reg_error    (reg_error),
    .enable       (enable),
    .tap_gain     (tap_gain),
    .idle         (idle),
    .bank0_state  (bank0_state),
    .bank1_state  (bank1_state),
    .est_busy     (est_state != EST_FREE),
    .tb_full      (tb_full),
    .handoff_full (handoff_full),
    .drop_full    (drop_full),
    .drop_short   (drop_short),
    .peak_done    (peak_done),
    .pre_en       (pre_en),
    .pre_we       (pre_we),
    .pre_addr     (pre_addr),
    .pre_wdata    (pre_wdata),
    .pre_rdata    (pre_rdata),
    .phasor_en    (phasor_en),
    .phasor_we    (phasor_we),
    .phasor_addr  (phasor_addr),
    .phasor_wdata (phasor_wdata),
    .phasor_rdata (phasor_rdata)
  );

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
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) est_full |-> est_state == EST_ACCUM);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) inv_est_done_event |-> est_state == EST_READING);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) inv_done_event |-> tb_state == TB_WRITING);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) tap_sent_event |-> tb_state == TB_FULL && handoff_full);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) pass_done |-> seq_state == SEQ_FORWARD);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(smp_valid && ifft_valid));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) inv_start |-> half_next);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) phasor_en |-> half_next);

  // unit clock open for every load, from the registers' own conditions
  assert property (@(posedge clk) disable iff (!reset_seen) !rst_n |-> unit_clock_enable);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    pass_start != start_pass || ifft_start != start_ifft || start_pass || start_ifft
    || (seq_state == SEQ_IFFT && ifft_valid) |-> unit_clock_enable);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    diag_done || start_ifft || (peak_done && ifft_pending) || start_inverter |-> unit_clock_enable);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    ifft_valid != fft_in_inverse
    || (ifft_valid ? {fft_in_tag, fft_in_a_re, fft_in_a_im, fft_in_b_re, fft_in_b_im}
                     != {5'b10000, ifft_a_re, ifft_a_im, ifft_b_re, ifft_b_im}
                   : {fft_in_tag, fft_in_a_re, fft_in_a_im, fft_in_b_re, fft_in_b_im}
                     != {1'b0, smp_pol, smp_block, smp_a_re, smp_a_im, smp_b_re, smp_b_im})
    |-> unit_clock_enable);

  // unit clock closed while the block is idle and no event comes
  // The reset is sampled with the rest, because disable iff would see
  // its new value at the release edge, against an enable sampled in reset.
  assert property (@(posedge clk) disable iff (!reset_seen)
    rst_n && (idle && seq_state == SEQ_IDLE && !start_pass && !diag_done && !peak_done && !smp_valid && !ifft_valid) |-> !unit_clock_enable);

endmodule
