diff --git a/rtl/bpp.sv b/rtl/bpp.sv
index d4dc340..b9d08e1 100644
--- a/rtl/bpp.sv
+++ b/rtl/bpp.sv
@@ -229,7 +229,7 @@ module bpp
   bpp_ahb u_ahb (
     .hclk      (hclk),
     .hresetn   (hresetn),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .hsel      (hsel),
     .haddr     (haddr),
     .htrans    (htrans),
@@ -261,7 +261,7 @@ module bpp
     .acc_error     (acc_error),
     .core_clk      (core_clk),
     .rst_n         (reset_block_n),
-    .test_mode     (test_mode),
+    .scan_en       (scan_en),
     .reg_req       (reg_req),
     .reg_addr      (reg_addr),
     .reg_write     (reg_write),
@@ -274,7 +274,7 @@ module bpp
   bpp_capture u_capture (
     .clk           (core_clk),
     .rst_n         (reset_block_n),
-    .test_mode     (test_mode),
+    .scan_en       (scan_en),
     .rx_valid      (rx_valid),
     .rx_data       (rx_data),
     .rx_burst_id   (rx_burst_id),
@@ -298,7 +298,7 @@ module bpp
   bpp_sample_store u_sample_store (
     .clk        (core_clk),
     .rst_n      (reset_block_n),
-    .test_mode  (test_mode),
+    .scan_en    (scan_en),
     .wr_en      (wr_en),
     .wr_bank    (wr_bank),
     .wr_addr    (wr_addr),
@@ -320,7 +320,7 @@ module bpp
   bpp_fft u_fft (
     .clk        (core_clk),
     .rst_n      (reset_block_n),
-    .test_mode  (test_mode),
+    .scan_en    (scan_en),
     .in_valid   (fft_in_valid),
     .in_start   (fft_in_start),
     .in_tag     (fft_in_tag),
@@ -342,7 +342,7 @@ module bpp
   bpp_spectra_store u_spectra_store (
     .clk       (core_clk),
     .rst_n     (reset_block_n),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .eng_valid (fft_out_valid),
     .eng_start (fft_out_start),
     .eng_tag   (fft_out_tag),
@@ -364,7 +364,7 @@ module bpp
   bpp_correlator u_correlator (
     .clk        (core_clk),
     .rst_n      (reset_block_n),
-    .test_mode  (test_mode),
+    .scan_en    (scan_en),
     .phase      (phase),
     .eng_valid  (fft_out_valid),
     .eng_start  (fft_out_start),
@@ -406,7 +406,7 @@ module bpp
     .core_clk       (core_clk),
     .half_clk       (half_clk),
     .rst_n          (reset_block_n),
-    .test_mode      (test_mode),
+    .scan_en        (scan_en),
     .owner_inverter (est_owner_inverter),
     .wr_en          (est_we),
     .wr_pair        (est_wpair),
@@ -423,7 +423,7 @@ module bpp
   bpp_peak u_peak (
     .clk              (core_clk),
     .rst_n            (reset_block_n),
-    .test_mode        (test_mode),
+    .scan_en          (scan_en),
     .eng_valid        (fft_out_valid),
     .eng_start        (fft_out_start),
     .eng_tag          (fft_out_tag),
@@ -447,7 +447,7 @@ module bpp
   bpp_control u_control (
     .clk                (core_clk),
     .rst_n              (reset_block_n),
-    .test_mode          (test_mode),
+    .scan_en            (scan_en),
     .phase              (phase),
     .reg_req            (reg_req),
     .reg_addr           (reg_addr),
@@ -522,7 +522,7 @@ module bpp
   bpp_inverter u_inverter (
     .half_clk     (half_clk),
     .rst_n        (reset_block_n),
-    .test_mode    (test_mode),
+    .scan_en      (scan_en),
     .inv_start    (inv_start),
     .tap_gain     (tap_gain),
     .inv_est_done (inv_est_done),
@@ -544,7 +544,8 @@ module bpp
 
   bpp_tap_buffer u_tap_buffer (
     .half_clk    (half_clk),
-    .test_mode   (test_mode),
+    .scan_en     (scan_en),
+    .phase       (phase),
     .tb_we       (tb_we),
     .tb_addr     (tb_addr),
     .tb_wdata    (tb_wdata),
@@ -557,7 +558,7 @@ module bpp
   bpp_tap_port u_tap_port (
     .quarter_clk      (quarter_clk),
     .rst_n            (reset_block_n),
-    .test_mode        (test_mode),
+    .scan_en          (scan_en),
     .tb_full          (tb_full),
     .handoff_full     (handoff_full),
     .handoff_offset   (handoff_offset),
diff --git a/rtl/bpp_ahb.sv b/rtl/bpp_ahb.sv
index 474f627..5223957 100644
--- a/rtl/bpp_ahb.sv
+++ b/rtl/bpp_ahb.sv
@@ -3,7 +3,7 @@
 module bpp_ahb (
   input  logic        hclk,
   input  logic        hresetn,
-  input  logic        test_mode,
+  input  logic        scan_en,
   input  logic        hsel,
   input  logic [15:0] haddr,
   input  logic [1:0]  htrans,
@@ -81,7 +81,7 @@ module bpp_ahb (
   bpp_clock_gate u_unit_gate (
     .clk         (hclk),
     .enable      (unit_clock_enable),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gclk        (unit_clk)
   );
 
diff --git a/rtl/bpp_bridge.sv b/rtl/bpp_bridge.sv
index e68d232..637ad2a 100644
--- a/rtl/bpp_bridge.sv
+++ b/rtl/bpp_bridge.sv
@@ -12,7 +12,7 @@ module bpp_bridge (
   output logic        acc_error,
   input  logic        core_clk,
   input  logic        rst_n,
-  input  logic        test_mode,
+  input  logic        scan_en,
   output logic        reg_req,
   output logic [15:0] reg_addr,
   output logic        reg_write,
@@ -133,7 +133,7 @@ module bpp_bridge (
   bpp_clock_gate u_unit_gate (
     .clk         (core_clk),
     .enable      (unit_clock_enable),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gclk        (unit_clk)
   );
 
diff --git a/rtl/bpp_capture.sv b/rtl/bpp_capture.sv
index a1f8c71..07f078c 100644
--- a/rtl/bpp_capture.sv
+++ b/rtl/bpp_capture.sv
@@ -3,7 +3,7 @@
 module bpp_capture (
   input  logic         clk,
   input  logic         rst_n,
-  input  logic         test_mode,
+  input  logic         scan_en,
 
   input  logic         rx_valid,
   input  logic [255:0] rx_data,
@@ -111,7 +111,7 @@ module bpp_capture (
   bpp_clock_gate u_unit_gate (
     .clk         (clk),
     .enable      (unit_clock_enable),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gclk        (unit_clk)
   );
 
diff --git a/rtl/bpp_clocks.sv b/rtl/bpp_clocks.sv
index 47c878c..f9778da 100644
--- a/rtl/bpp_clocks.sv
+++ b/rtl/bpp_clocks.sv
@@ -15,6 +15,7 @@ module bpp_clocks (
   output logic       quarter_now
 );
 
+  logic tap_run;
   logic tap_enable;
 
   // Count core cycles
@@ -26,12 +27,19 @@ module bpp_clocks (
     end
   end
 
+  // Take the block's reset state at every core edge. The register has no
+  // asynchronous clear, so the tap_clk gate's enable changes only just after
+  // a core edge, where the gate's setup check times it.
+  always_ff @(posedge core_clk) begin
+    tap_run <= tap_clock_on;
+  end
+
   // Decode the next edge
   assign half_next      = phase[0];
   assign half_now       = ~phase[0];
   assign quarter_next   = (phase == 2'd3);
   assign quarter_now    = (phase == 2'd0);
-  assign tap_enable     = quarter_next & tap_clock_on;
+  assign tap_enable     = quarter_next & tap_run;
 
   // Gate the core clock
   bpp_clock_gate u_half_gate (
diff --git a/rtl/bpp_control.sv b/rtl/bpp_control.sv
index dd30ab8..5ff7e9c 100644
--- a/rtl/bpp_control.sv
+++ b/rtl/bpp_control.sv
@@ -5,7 +5,7 @@ module bpp_control
 (
   input  logic             clk,
   input  logic             rst_n,
-  input  logic             test_mode,
+  input  logic             scan_en,
   input  logic [1:0]       phase,
 
   // register access from the bridge
@@ -160,7 +160,7 @@ module bpp_control
   bpp_clock_gate u_unit_gate (
     .clk         (clk),
     .enable      (unit_clock_enable),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gclk        (unit_clk)
   );
 
diff --git a/rtl/bpp_correlator.sv b/rtl/bpp_correlator.sv
index 124c749..d6124e8 100644
--- a/rtl/bpp_correlator.sv
+++ b/rtl/bpp_correlator.sv
@@ -5,7 +5,7 @@ module bpp_correlator
 (
   input  logic             clk,
   input  logic             rst_n,
-  input  logic             test_mode,
+  input  logic             scan_en,
   input  logic [1:0]       phase,
 
   // engine output tags
@@ -147,7 +147,7 @@ module bpp_correlator
   bpp_clock_gate u_unit_gate (
     .clk         (clk),
     .enable      (unit_clock_enable),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gclk        (unit_clk)
   );
 
diff --git a/rtl/bpp_estimate_store.sv b/rtl/bpp_estimate_store.sv
index eb87200..e977110 100644
--- a/rtl/bpp_estimate_store.sv
+++ b/rtl/bpp_estimate_store.sv
@@ -4,7 +4,7 @@ module bpp_estimate_store (
   input  logic         core_clk,
   input  logic         half_clk,
   input  logic         rst_n,
-  input  logic         test_mode,
+  input  logic         scan_en,
 
   input  logic         owner_inverter,
 
@@ -54,14 +54,14 @@ module bpp_estimate_store (
   bpp_clock_gate u_unit_gate (
     .clk         (core_clk),
     .enable      (unit_clock_enable),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gclk        (unit_clk)
   );
 
   bpp_clock_gate u_unit_gate_half (
     .clk         (half_clk),
     .enable      (unit_clock_enable_half),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gclk        (unit_half_clk)
   );
 
diff --git a/rtl/bpp_fft.sv b/rtl/bpp_fft.sv
index 61e2d40..beca371 100644
--- a/rtl/bpp_fft.sv
+++ b/rtl/bpp_fft.sv
@@ -5,7 +5,7 @@ module bpp_fft
 (
   input  logic               clk,
   input  logic               rst_n,
-  input  logic               test_mode,
+  input  logic               scan_en,
   input  logic               in_valid,
   input  logic               in_start,
   input  logic [TAG_W-1:0]   in_tag,
@@ -130,7 +130,7 @@ module bpp_fft
   bpp_clock_gate u_unit_gate (
     .clk         (clk),
     .enable      (unit_clock_enable),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gclk        (unit_clk)
   );
 
@@ -140,7 +140,7 @@ module bpp_fft
   bpp_clock_gate u_clock_gate (
     .clk         (clk),
     .enable      (gate_enable),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gclk        (gated_clk)
   );
 
diff --git a/rtl/bpp_inverter.sv b/rtl/bpp_inverter.sv
index ac6d8ec..2c11206 100644
--- a/rtl/bpp_inverter.sv
+++ b/rtl/bpp_inverter.sv
@@ -5,7 +5,7 @@ module bpp_inverter
 (
   input  logic         half_clk,
   input  logic         rst_n,
-  input  logic         test_mode,
+  input  logic         scan_en,
 
   // pass control
   input  logic         inv_start,
@@ -118,7 +118,7 @@ module bpp_inverter
   bpp_clock_gate u_unit_gate (
     .clk         (half_clk),
     .enable      (unit_clock_enable),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gclk        (unit_clk)
   );
 
diff --git a/rtl/bpp_peak.sv b/rtl/bpp_peak.sv
index 355b72a..ed4c7fa 100644
--- a/rtl/bpp_peak.sv
+++ b/rtl/bpp_peak.sv
@@ -5,7 +5,7 @@ module bpp_peak
 (
   input  logic             clk,
   input  logic             rst_n,
-  input  logic             test_mode,
+  input  logic             scan_en,
 
   input  logic             eng_valid,
   input  logic             eng_start,
@@ -77,7 +77,7 @@ module bpp_peak
   bpp_clock_gate u_unit_gate (
     .clk         (clk),
     .enable      (unit_clock_enable),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gclk        (unit_clk)
   );
 
diff --git a/rtl/bpp_sample_store.sv b/rtl/bpp_sample_store.sv
index 58d0f4d..fd1782b 100644
--- a/rtl/bpp_sample_store.sv
+++ b/rtl/bpp_sample_store.sv
@@ -5,7 +5,7 @@ module bpp_sample_store
 (
   input  logic         clk,
   input  logic         rst_n,
-  input  logic         test_mode,
+  input  logic         scan_en,
 
   input  logic         wr_en,
   input  logic         wr_bank,
@@ -67,7 +67,7 @@ module bpp_sample_store
   bpp_clock_gate u_unit_gate (
     .clk         (clk),
     .enable      (unit_clock_enable),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gclk        (unit_clk)
   );
 
diff --git a/rtl/bpp_spectra_store.sv b/rtl/bpp_spectra_store.sv
index 5524e90..02b6a07 100644
--- a/rtl/bpp_spectra_store.sv
+++ b/rtl/bpp_spectra_store.sv
@@ -5,7 +5,7 @@ module bpp_spectra_store
 (
   input  logic             clk,
   input  logic             rst_n,
-  input  logic             test_mode,
+  input  logic             scan_en,
 
   input  logic             eng_valid,
   input  logic             eng_start,
@@ -61,7 +61,7 @@ module bpp_spectra_store
   bpp_clock_gate u_unit_gate (
     .clk         (clk),
     .enable      (unit_clock_enable),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gclk        (unit_clk)
   );
 
diff --git a/rtl/bpp_tap_buffer.sv b/rtl/bpp_tap_buffer.sv
index 484a3ed..9f7c829 100644
--- a/rtl/bpp_tap_buffer.sv
+++ b/rtl/bpp_tap_buffer.sv
@@ -2,7 +2,8 @@
 
 module bpp_tap_buffer (
   input  logic         half_clk,
-  input  logic         test_mode,
+  input  logic         scan_en,
+  input  logic [1:0]   phase,
 
   // inverter write
   input  logic         tb_we,
@@ -17,6 +18,7 @@ module bpp_tap_buffer (
   input  logic         tb_sel_port
 );
 
+  logic       read_now;
   logic       ram_ce;
   logic       ram_we;
   logic [7:0] ram_addr;
@@ -24,9 +26,11 @@ module bpp_tap_buffer (
   logic       unit_clk;
 
   // The tap port owns the port while the buffer is full. Its quarter-rate
-  // read is taken at both half edges of a quarter cycle, and the second read
-  // returns the same word.
-  assign ram_ce   = tb_sel_port ? tb_re : tb_we;
+  // read is taken only at the half edge in the middle of the quarter cycle,
+  // where the phase goes from 1 to 2, and not at the half edge that is also
+  // the next quarter edge.
+  assign read_now = ~phase[1];
+  assign ram_ce   = tb_sel_port ? tb_re & read_now : tb_we;
   assign ram_we   = ~tb_sel_port & tb_we;
   assign ram_addr = tb_sel_port ? tb_raddr : tb_addr;
 
@@ -38,7 +42,7 @@ module bpp_tap_buffer (
   bpp_clock_gate u_unit_gate (
     .clk         (half_clk),
     .enable      (unit_clock_enable),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gclk        (unit_clk)
   );
 
@@ -57,9 +61,9 @@ module bpp_tap_buffer (
   // Clock open for every write of the inverter and every read of the tap port,
   // and closed while neither accesses the macros. The buffer has no reset, so
   // the checks wait only for known owners.
-  assert property (@(posedge half_clk) disable iff ($isunknown({tb_sel_port, tb_we, tb_re}))
-    (!tb_sel_port && tb_we) || (tb_sel_port && tb_re) |-> unit_clock_enable);
-  assert property (@(posedge half_clk) disable iff ($isunknown({tb_sel_port, tb_we, tb_re}))
-    !tb_we && !tb_re |-> !unit_clock_enable);
+  assert property (@(posedge half_clk) disable iff ($isunknown({tb_sel_port, tb_we, tb_re, phase}))
+    (!tb_sel_port && tb_we) || (tb_sel_port && tb_re && read_now) |-> unit_clock_enable);
+  assert property (@(posedge half_clk) disable iff ($isunknown({tb_sel_port, tb_we, tb_re, phase}))
+    !tb_we && !(tb_re && read_now) |-> !unit_clock_enable);
 
 endmodule
diff --git a/rtl/bpp_tap_port.sv b/rtl/bpp_tap_port.sv
index 1c81cc7..c915879 100644
--- a/rtl/bpp_tap_port.sv
+++ b/rtl/bpp_tap_port.sv
@@ -3,7 +3,7 @@
 module bpp_tap_port (
   input  logic         quarter_clk,
   input  logic         rst_n,
-  input  logic         test_mode,
+  input  logic         scan_en,
 
   // buffer and timing hand-off, levels from the core
   input  logic         tb_full,
@@ -41,9 +41,10 @@ module bpp_tap_port (
   logic        unit_clock_enable;
   logic        unit_clk;
 
-  // The buffer reads tb_raddr at the middle half edge of every quarter cycle,
-  // so tb_rdata holds the word at tb_raddr by the next quarter edge. Each
-  // word taken by the bus is replaced at once from tb_rdata.
+  // The buffer reads tb_raddr at the middle half edge of a quarter cycle in
+  // which tb_re is high, so tb_rdata holds the word at tb_raddr by the next
+  // quarter edge, and keeps it until the next read. Each word taken by the
+  // bus is replaced at once from tb_rdata.
   assign load       = (state == PORT_SENDING) & ~next_word[8] & (~tap_valid | tap_ready);
   assign last_taken = tap_valid & tap_ready & (tap_addr == 8'd255);
 
@@ -54,7 +55,7 @@ module bpp_tap_port (
   bpp_clock_gate u_unit_gate (
     .clk         (quarter_clk),
     .enable      (unit_clock_enable),
-    .test_enable (test_mode),
+    .test_enable (scan_en),
     .gclk        (unit_clk)
   );
 
@@ -87,7 +88,9 @@ module bpp_tap_port (
   end
 
   // Buffer read address, one word ahead of the bus. It returns to word 0 in
-  // the release state already, while the unit clock is still open.
+  // the release state already, while the unit clock is still open. The read
+  // enable is high for one quarter cycle after each load, so a stall on
+  // tap_ready reads no word twice.
   always_ff @(posedge unit_clk) begin
     if (!rst_n) begin
       next_word <= 9'd0;
@@ -100,6 +103,8 @@ module bpp_tap_port (
     end else if (load) begin
       next_word <= next_word + 9'd1;
       tb_re     <= (next_word != 9'd255);
+    end else begin
+      tb_re     <= 1'b0;
     end
   end
 
@@ -144,7 +149,8 @@ module bpp_tap_port (
   assert property (@(posedge quarter_clk) disable iff (!reset_seen) !rst_n |-> unit_clock_enable);
   assert property (@(posedge quarter_clk) disable iff (!rst_n || !reset_seen)
     (state == PORT_IDLE && (next_word != 9'd0 || tb_re != (tb_full & handoff_full)))
-    || (state == PORT_RELEASE && next_word != 9'd0) || load |-> unit_clock_enable);
+    || (state == PORT_RELEASE && next_word != 9'd0) || load || (state == PORT_SENDING && tb_re)
+    |-> unit_clock_enable);
   assert property (@(posedge quarter_clk) disable iff (!rst_n || !reset_seen)
     (state == PORT_IDLE && tb_full && handoff_full) || load || (tap_valid && tap_ready) |-> unit_clock_enable);
 
