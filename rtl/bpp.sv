// Bauchite-BPP top level

module bpp
  import bpp_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  // sample bus and burst strobe
  input  logic         rx_valid,
  input  logic [255:0] rx_data,
  input  logic [7:0]   rx_burst_id,
  input  logic         burst_window,

  // timing result
  output logic         timing_valid,
  output logic [8:0]   timing_offset,
  output logic [15:0]  timing_metric,
  output logic [7:0]   timing_burst_id,

  // tap port
  output logic         tap_clk,
  output logic         tap_valid,
  output logic [7:0]   tap_addr,
  output logic [191:0] tap_data,
  output logic [8:0]   tap_timing,
  output logic [7:0]   tap_burst_id,
  input  logic         tap_ready,

  // AHB-Lite slave
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // clocks and resets
  logic       half_clk;
  logic       quarter_clk;
  logic [1:0] phase;
  logic       reset_phase_n;
  logic       reset_block_n;
  logic       hreset_n;

  // register access, hclk side
  logic        acc_valid;
  logic [15:0] acc_addr;
  logic        acc_write;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;
  logic        acc_error;

  // register access, core side
  logic        reg_req;
  logic [15:0] reg_addr;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic        reg_error;

  // capture to sample store
  logic         wr_en;
  logic         wr_bank;
  logic [7:0]   wr_addr;
  logic [255:0] wr_data;

  // bank states
  logic [1:0] bank0_state;
  logic [1:0] bank1_state;
  logic       head_full;
  logic       head_bank;
  logic [7:0] head_burst_id;
  logic       drop_full;
  logic       drop_short;

  // forward pass
  logic        pass_start;
  logic        pass_bank;
  logic        pass_done;
  logic        sample_busy;
  logic        smp_valid;
  logic        smp_first;
  logic        smp_pol;
  logic [2:0]  smp_block;
  logic [15:0] smp_a_re;
  logic [15:0] smp_a_im;
  logic [15:0] smp_b_re;
  logic [15:0] smp_b_im;

  // engine input
  logic             fft_in_valid;
  logic             fft_in_start;
  logic [TAG_W-1:0] fft_in_tag;
  logic             fft_in_inverse;
  logic [15:0]      fft_in_a_re;
  logic [15:0]      fft_in_a_im;
  logic [15:0]      fft_in_b_re;
  logic [15:0]      fft_in_b_im;
  logic             fft_busy;

  // engine output
  logic             fft_out_valid;
  logic             fft_out_start;
  logic [TAG_W-1:0] fft_out_tag;
  logic [15:0]      fft_out_a_re;
  logic [15:0]      fft_out_a_im;
  logic [15:0]      fft_out_b_re;
  logic [15:0]      fft_out_b_im;

  // spectra store ports
  logic        x_re;
  logic [7:0]  x_rpair;
  logic [63:0] x_rdata;
  logic        y_re;
  logic [7:0]  y_rpair;
  logic [63:0] y_rdata;
  logic        diag_we;
  logic [7:0]  diag_pair;
  logic [63:0] diag_data;

  // estimate store ports
  logic         est_we;
  logic [7:0]   est_wpair;
  logic [319:0] est_wdata;
  logic         est_corr_re;
  logic [6:0]   est_corr_raddr;
  logic         est_inv_re;
  logic [6:0]   est_inv_raddr0;
  logic [6:0]   est_inv_raddr1;
  logic [319:0] est_rdata0;
  logic [319:0] est_rdata1;
  logic         est_owner_inverter;

  // correlator events and inverse transform input
  logic        est_full;
  logic        diag_done;
  logic        corr_busy;
  logic        ifft_start;
  logic        ifft_valid;
  logic        ifft_first;
  logic [15:0] ifft_a_re;
  logic [15:0] ifft_a_im;
  logic [15:0] ifft_b_re;
  logic [15:0] ifft_b_im;

  // preamble table loader
  logic        pre_en;
  logic        pre_we;
  logic [7:0]  pre_addr;
  logic [63:0] pre_wdata;
  logic [63:0] pre_rdata;

  // peak and hand-off
  logic       peak_done;
  logic       peak_busy;
  logic [7:0] ifft_burst_id;
  logic       handoff_full;
  logic       handoff_clear;
  logic [8:0] handoff_offset;
  logic [7:0] handoff_burst_id;

  // inverter
  logic        enable;
  logic [4:0]  tap_gain;
  logic        inv_start;
  logic        inv_est_done;
  logic        inv_done;
  logic        phasor_en;
  logic        phasor_we;
  logic [7:0]  phasor_addr;
  logic [63:0] phasor_wdata;
  logic [63:0] phasor_rdata;

  // tap buffer
  logic         tb_we;
  logic [7:0]   tb_addr;
  logic [191:0] tb_wdata;
  logic         tb_re;
  logic [7:0]   tb_raddr;
  logic [191:0] tb_rdata;
  logic         tb_full;
  logic         tap_sent;

  // scan chains are stitched in the layout flow
  assign scan_out = '0;

  bpp_clocks u_clocks (
    .core_clk      (core_clk),
    .reset_phase_n (reset_phase_n),
    .tap_clock_on  (reset_block_n),
    .test_mode     (test_mode),
    .half_clk      (half_clk),
    .quarter_clk   (quarter_clk),
    .tap_clk       (tap_clk),
    .phase         (phase),
    .half_next     (),
    .half_now      (),
    .quarter_next  (),
    .quarter_now   ()
  );

  bpp_resets u_resets (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .phase         (phase),
    .reset_phase_n (reset_phase_n),
    .reset_block_n (reset_block_n),
    .hreset_n      (hreset_n)
  );

  bpp_ahb u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .test_mode (test_mode),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .acc_valid (acc_valid),
    .acc_addr  (acc_addr),
    .acc_write (acc_write),
    .acc_wdata (acc_wdata),
    .acc_done  (acc_done),
    .acc_rdata (acc_rdata),
    .acc_error (acc_error)
  );

  bpp_bridge u_bridge (
    .hclk          (hclk),
    .hreset_n      (hreset_n),
    .acc_valid     (acc_valid),
    .acc_addr      (acc_addr),
    .acc_write     (acc_write),
    .acc_wdata     (acc_wdata),
    .acc_done      (acc_done),
    .acc_rdata     (acc_rdata),
    .acc_error     (acc_error),
    .core_clk      (core_clk),
    .rst_n         (reset_block_n),
    .test_mode     (test_mode),
    .reg_req       (reg_req),
    .reg_addr      (reg_addr),
    .reg_write     (reg_write),
    .reg_wdata     (reg_wdata),
    .reg_done      (reg_done),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error)
  );

  bpp_capture u_capture (
    .clk           (core_clk),
    .rst_n         (reset_block_n),
    .test_mode     (test_mode),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data),
    .rx_burst_id   (rx_burst_id),
    .burst_window  (burst_window),
    .enable        (enable),
    .bank_take     (pass_start),
    .bank_release  (pass_done),
    .wr_en         (wr_en),
    .wr_bank       (wr_bank),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .bank0_state   (bank0_state),
    .bank1_state   (bank1_state),
    .head_full     (head_full),
    .head_bank     (head_bank),
    .head_burst_id (head_burst_id),
    .drop_full     (drop_full),
    .drop_short    (drop_short)
  );

  bpp_sample_store u_sample_store (
    .clk        (core_clk),
    .rst_n      (reset_block_n),
    .test_mode  (test_mode),
    .wr_en      (wr_en),
    .wr_bank    (wr_bank),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .pass_start (pass_start),
    .pass_bank  (pass_bank),
    .pass_done  (pass_done),
    .busy       (sample_busy),
    .smp_valid  (smp_valid),
    .smp_first  (smp_first),
    .smp_pol    (smp_pol),
    .smp_block  (smp_block),
    .smp_a_re   (smp_a_re),
    .smp_a_im   (smp_a_im),
    .smp_b_re   (smp_b_re),
    .smp_b_im   (smp_b_im)
  );

  bpp_fft u_fft (
    .clk        (core_clk),
    .rst_n      (reset_block_n),
    .test_mode  (test_mode),
    .in_valid   (fft_in_valid),
    .in_start   (fft_in_start),
    .in_tag     (fft_in_tag),
    .in_inverse (fft_in_inverse),
    .in_a_re    (fft_in_a_re),
    .in_a_im    (fft_in_a_im),
    .in_b_re    (fft_in_b_re),
    .in_b_im    (fft_in_b_im),
    .out_valid  (fft_out_valid),
    .out_start  (fft_out_start),
    .out_tag    (fft_out_tag),
    .out_a_re   (fft_out_a_re),
    .out_a_im   (fft_out_a_im),
    .out_b_re   (fft_out_b_re),
    .out_b_im   (fft_out_b_im),
    .busy       (fft_busy)
  );

  bpp_spectra_store u_spectra_store (
    .clk       (core_clk),
    .rst_n     (reset_block_n),
    .test_mode (test_mode),
    .eng_valid (fft_out_valid),
    .eng_start (fft_out_start),
    .eng_tag   (fft_out_tag),
    .eng_a_re  (fft_out_a_re),
    .eng_a_im  (fft_out_a_im),
    .eng_b_re  (fft_out_b_re),
    .eng_b_im  (fft_out_b_im),
    .diag_we   (diag_we),
    .diag_pair (diag_pair),
    .diag_data (diag_data),
    .x_re      (x_re),
    .x_rpair   (x_rpair),
    .x_rdata   (x_rdata),
    .y_re      (y_re),
    .y_rpair   (y_rpair),
    .y_rdata   (y_rdata)
  );

  bpp_correlator u_correlator (
    .clk        (core_clk),
    .rst_n      (reset_block_n),
    .test_mode  (test_mode),
    .phase      (phase),
    .eng_valid  (fft_out_valid),
    .eng_start  (fft_out_start),
    .eng_tag    (fft_out_tag),
    .x_re       (x_re),
    .x_rpair    (x_rpair),
    .x_rdata    (x_rdata),
    .y_re       (y_re),
    .y_rpair    (y_rpair),
    .y_rdata    (y_rdata),
    .diag_we    (diag_we),
    .diag_pair  (diag_pair),
    .diag_data  (diag_data),
    .est_we     (est_we),
    .est_wpair  (est_wpair),
    .est_wdata  (est_wdata),
    .est_re     (est_corr_re),
    .est_raddr  (est_corr_raddr),
    .est_rdata0 (est_rdata0),
    .est_rdata1 (est_rdata1),
    .pre_en     (pre_en),
    .pre_we     (pre_we),
    .pre_addr   (pre_addr),
    .pre_wdata  (pre_wdata),
    .pre_rdata  (pre_rdata),
    .ifft_start (ifft_start),
    .ifft_valid (ifft_valid),
    .ifft_first (ifft_first),
    .ifft_a_re  (ifft_a_re),
    .ifft_a_im  (ifft_a_im),
    .ifft_b_re  (ifft_b_re),
    .ifft_b_im  (ifft_b_im),
    .est_full   (est_full),
    .diag_done  (diag_done),
    .busy       (corr_busy)
  );

  bpp_estimate_store u_estimate_store (
    .core_clk       (core_clk),
    .half_clk       (half_clk),
    .rst_n          (reset_block_n),
    .test_mode      (test_mode),
    .owner_inverter (est_owner_inverter),
    .wr_en          (est_we),
    .wr_pair        (est_wpair),
    .wr_data        (est_wdata),
    .corr_re        (est_corr_re),
    .corr_raddr     (est_corr_raddr),
    .inv_re         (est_inv_re),
    .inv_raddr0     (est_inv_raddr0),
    .inv_raddr1     (est_inv_raddr1),
    .rdata0         (est_rdata0),
    .rdata1         (est_rdata1)
  );

  bpp_peak u_peak (
    .clk              (core_clk),
    .rst_n            (reset_block_n),
    .test_mode        (test_mode),
    .eng_valid        (fft_out_valid),
    .eng_start        (fft_out_start),
    .eng_tag          (fft_out_tag),
    .eng_a_re         (fft_out_a_re),
    .eng_a_im         (fft_out_a_im),
    .eng_b_re         (fft_out_b_re),
    .eng_b_im         (fft_out_b_im),
    .burst_id         (ifft_burst_id),
    .timing_valid     (timing_valid),
    .timing_offset    (timing_offset),
    .timing_metric    (timing_metric),
    .timing_burst_id  (timing_burst_id),
    .handoff_full     (handoff_full),
    .handoff_offset   (handoff_offset),
    .handoff_burst_id (handoff_burst_id),
    .handoff_clear    (handoff_clear),
    .peak_done        (peak_done),
    .busy             (peak_busy)
  );

  bpp_control u_control (
    .clk                (core_clk),
    .rst_n              (reset_block_n),
    .test_mode          (test_mode),
    .phase              (phase),
    .reg_req            (reg_req),
    .reg_addr           (reg_addr),
    .reg_write          (reg_write),
    .reg_wdata          (reg_wdata),
    .reg_done           (reg_done),
    .reg_rdata          (reg_rdata),
    .reg_error          (reg_error),
    .enable             (enable),
    .pass_gain          (tap_gain),
    .bank0_state        (bank0_state),
    .bank1_state        (bank1_state),
    .head_full          (head_full),
    .head_bank          (head_bank),
    .head_burst_id      (head_burst_id),
    .drop_full          (drop_full),
    .drop_short         (drop_short),
    .pass_start         (pass_start),
    .pass_bank          (pass_bank),
    .pass_done          (pass_done),
    .sample_busy        (sample_busy),
    .smp_valid          (smp_valid),
    .smp_first          (smp_first),
    .smp_pol            (smp_pol),
    .smp_block          (smp_block),
    .smp_a_re           (smp_a_re),
    .smp_a_im           (smp_a_im),
    .smp_b_re           (smp_b_re),
    .smp_b_im           (smp_b_im),
    .fft_in_valid       (fft_in_valid),
    .fft_in_start       (fft_in_start),
    .fft_in_tag         (fft_in_tag),
    .fft_in_inverse     (fft_in_inverse),
    .fft_in_a_re        (fft_in_a_re),
    .fft_in_a_im        (fft_in_a_im),
    .fft_in_b_re        (fft_in_b_re),
    .fft_in_b_im        (fft_in_b_im),
    .fft_busy           (fft_busy),
    .est_full           (est_full),
    .diag_done          (diag_done),
    .corr_busy          (corr_busy),
    .ifft_start         (ifft_start),
    .ifft_valid         (ifft_valid),
    .ifft_first         (ifft_first),
    .ifft_a_re          (ifft_a_re),
    .ifft_a_im          (ifft_a_im),
    .ifft_b_re          (ifft_b_re),
    .ifft_b_im          (ifft_b_im),
    .pre_en             (pre_en),
    .pre_we             (pre_we),
    .pre_addr           (pre_addr),
    .pre_wdata          (pre_wdata),
    .pre_rdata          (pre_rdata),
    .est_owner_inverter (est_owner_inverter),
    .peak_done          (peak_done),
    .peak_busy          (peak_busy),
    .ifft_burst_id      (ifft_burst_id),
    .handoff_full       (handoff_full),
    .handoff_clear      (handoff_clear),
    .inv_start          (inv_start),
    .inv_est_done       (inv_est_done),
    .inv_done           (inv_done),
    .phasor_en          (phasor_en),
    .phasor_we          (phasor_we),
    .phasor_addr        (phasor_addr),
    .phasor_wdata       (phasor_wdata),
    .phasor_rdata       (phasor_rdata),
    .tb_full            (tb_full),
    .tap_sent           (tap_sent)
  );

  bpp_inverter u_inverter (
    .half_clk     (half_clk),
    .rst_n        (reset_block_n),
    .test_mode    (test_mode),
    .inv_start    (inv_start),
    .tap_gain     (tap_gain),
    .inv_est_done (inv_est_done),
    .inv_done     (inv_done),
    .est_re       (est_inv_re),
    .est_raddr0   (est_inv_raddr0),
    .est_raddr1   (est_inv_raddr1),
    .est_rdata0   (est_rdata0),
    .est_rdata1   (est_rdata1),
    .phasor_en    (phasor_en),
    .phasor_we    (phasor_we),
    .phasor_addr  (phasor_addr),
    .phasor_wdata (phasor_wdata),
    .phasor_rdata (phasor_rdata),
    .tb_we        (tb_we),
    .tb_addr      (tb_addr),
    .tb_wdata     (tb_wdata)
  );

  bpp_tap_buffer u_tap_buffer (
    .half_clk    (half_clk),
    .test_mode   (test_mode),
    .tb_we       (tb_we),
    .tb_addr     (tb_addr),
    .tb_wdata    (tb_wdata),
    .tb_re       (tb_re),
    .tb_raddr    (tb_raddr),
    .tb_rdata    (tb_rdata),
    .tb_sel_port (tb_full)
  );

  bpp_tap_port u_tap_port (
    .quarter_clk      (quarter_clk),
    .rst_n            (reset_block_n),
    .test_mode        (test_mode),
    .tb_full          (tb_full),
    .handoff_full     (handoff_full),
    .handoff_offset   (handoff_offset),
    .handoff_burst_id (handoff_burst_id),
    .tb_re            (tb_re),
    .tb_raddr         (tb_raddr),
    .tb_rdata         (tb_rdata),
    .tap_valid        (tap_valid),
    .tap_addr         (tap_addr),
    .tap_data         (tap_data),
    .tap_timing       (tap_timing),
    .tap_burst_id     (tap_burst_id),
    .tap_ready        (tap_ready),
    .tap_sent         (tap_sent)
  );

endmodule
