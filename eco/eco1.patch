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
 
diff --git a/tb/bpp_tb.sv b/tb/bpp_tb.sv
index 8ba58fc..949e4ac 100644
--- a/tb/bpp_tb.sv
+++ b/tb/bpp_tb.sv
@@ -54,6 +54,14 @@ module bpp_tb;
   localparam int QUARTER_EDGE_PHASE = 2;
   localparam int CORE_RELEASE_EDGE  = 42;
 
+  // tap_clk first rises on edge 46, or on 47 where the release met a core
+  // edge. After core_rst_n falls it may rise once more, on the first or
+  // second core edge. Power-up allows one pulse, known or not, on the first
+  // core edge, but the simulator applies a reset held from time zero only
+  // at that edge, so power-up gets the two edges of a fall here.
+  localparam int TAP_FIRST_EDGE  = CORE_RELEASE_EDGE + 4;
+  localparam int TAP_ENTRY_EDGES = 2;
+
   // The hclk side sees core_down through a 2-stage synchronizer, which takes
   // up to three edges, and registers the response on the next. An OKAY that
   // completes later than this after core_rst_n falls is a failure.
@@ -202,8 +210,11 @@ module bpp_tb;
   endfunction
 
   // clocks
+  realtime core_edge_origin = 0.0;
+
   initial begin : core_clock_source
     wait (settings_done);
+    core_edge_origin = $realtime + 0.001 * core_half_ps;
     forever begin
       #(0.001 * core_half_ps);
       core_clk = ~core_clk;
@@ -240,6 +251,21 @@ module bpp_tb;
     return int'($floor(($realtime - moment) / (0.002 * core_half_ps))) + 1;
   endfunction
 
+  // Count core edges after a moment, up to now, leaving out an edge at that
+  // very moment.
+  function automatic int core_edges_after(input realtime moment);
+    real period;
+    period = 0.002 * core_half_ps;
+    return int'($floor(($realtime - core_edge_origin) / period + 1.0e-6))
+           - int'($floor((moment - core_edge_origin) / period + 1.0e-6));
+  endfunction
+
+  function automatic logic on_core_edge(input realtime moment);
+    real place;
+    place = (moment - core_edge_origin) / (0.002 * core_half_ps);
+    return place >= -1.0e-6 && place - $floor(place + 1.0e-6) < 1.0e-6;
+  endfunction
+
   // case data
   logic [255:0] case_rx [0:CASE_BURSTS*BEATS-1];
   logic [191:0] case_taps [0:CASE_BURSTS*TAP_WORDS-1];
@@ -506,9 +532,9 @@ module bpp_tb;
         if ({timing_offset, timing_metric, timing_burst_id} !== 33'd0) begin
           fail("timing result not cleared by core reset");
         end
-        if (tap_clk !== 1'b0) begin
-          fail("tap_clk not stopped low during core reset");
-        end
+      end
+      if (core_judged && core_low_edges >= TAP_ENTRY_EDGES && tap_clk !== 1'b0) begin
+        fail("tap_clk not stopped low during core reset");
       end
       core_low_edges++;
       core_high_edges = 0;
@@ -597,30 +623,205 @@ module bpp_tb;
     end
   endfunction
 
-  function automatic void check_tap_edge();
-    real expected_period;
-    int  edge_number;
-    if (core_rst_n !== 1'b1) begin
-      fail($sformatf("tap_clk rose while core_rst_n was low (tap_valid %b)", tap_valid));
+  // Tap buffer accesses, reported by a watch on the buffer's first macro.
+  // Each pass must read every entry exactly once, and a pass cut by a core
+  // reset no entry twice. The macros hold their read data only until their
+  // next access, so between the read of an entry and the quarter edge that
+  // loads it into the tap port's output register no other access may come.
+  typedef struct {
+    realtime    moment;
+    logic       write;
+    logic [7:0] entry;
+  } tap_access_t;
+
+  int          tap_watches = 0;
+  int          tap_entry_reads [TAP_WORDS] = '{default: 0};
+  int          tap_pass_reads = 0;
+  int          tap_passes = 0;
+  int          tap_pass_faults = 0;
+  logic        tap_pass_ending = 1'b0;
+  tap_access_t tap_accesses[$];
+
+  function automatic void tap_buffer_access(input logic write, input logic [7:0] entry);
+    tap_access_t access;
+    if (!core_judged) begin
+      return;
+    end
+    if ($isunknown({write, entry})) begin
+      fail($sformatf("tap buffer access with we_in %b and addr_in %b", write, entry));
+      return;
+    end
+    if (!write) begin
+      tap_entry_reads[entry]++;
+      tap_pass_reads++;
+    end
+    access.moment = $realtime;
+    access.write = write;
+    access.entry = entry;
+    tap_accesses.push_back(access);
+  endfunction
+
+  function automatic void end_tap_pass(input logic complete, input string how);
+    int twice;
+    int missing;
+    int first_twice;
+    int first_missing;
+    twice = 0;
+    missing = 0;
+    first_twice = -1;
+    first_missing = -1;
+    for (int entry = 0; entry < TAP_WORDS; entry++) begin
+      if (tap_entry_reads[entry] > 1) begin
+        twice++;
+        if (first_twice < 0) begin
+          first_twice = entry;
+        end
+      end
+      if (tap_entry_reads[entry] == 0) begin
+        missing++;
+        if (first_missing < 0) begin
+          first_missing = entry;
+        end
+      end
+    end
+    tap_passes++;
+    note($sformatf("tap buffer pass %0d %s: %0d reads, %0d entries read twice or more, %0d entries not read",
+                   tap_passes, how, tap_pass_reads, twice, missing));
+    if (twice != 0) begin
+      fail($sformatf("tap buffer pass %0d read %0d entries more than once, entry %0d read %0d times",
+                     tap_passes, twice, first_twice, tap_entry_reads[first_twice]));
+    end
+    if (complete && missing != 0) begin
+      fail($sformatf("tap buffer pass %0d sent word 255 with %0d entries never read, entry %0d first", tap_passes,
+                     missing, first_missing));
+    end
+    if (twice != 0 || (complete && missing != 0)) begin
+      tap_pass_faults++;
+    end
+    for (int entry = 0; entry < TAP_WORDS; entry++) begin
+      tap_entry_reads[entry] = 0;
+    end
+    tap_pass_reads = 0;
+  endfunction
+
+  // Check the accesses before the quarter edge that loaded an entry into
+  // the output register: the last of them must be the read of that entry.
+  function automatic void check_tap_load(input logic [7:0] entry, input realtime load_time);
+    int last_read;
+    last_read = -1;
+    for (int i = 0; i < tap_accesses.size() && tap_accesses[i].moment < load_time; i++) begin
+      if (!tap_accesses[i].write && tap_accesses[i].entry === entry) begin
+        last_read = i;
+      end
+    end
+    if (last_read < 0) begin
+      fail($sformatf("tap word %0d was loaded with no read of its tap buffer entry", entry));
+    end else begin
+      for (int i = last_read + 1; i < tap_accesses.size() && tap_accesses[i].moment < load_time; i++) begin
+        fail($sformatf("%s of tap buffer entry %0d at %0.3f ns, between the read of entry %0d and its load at %0.3f ns",
+                       tap_accesses[i].write ? "write" : "read", tap_accesses[i].entry, tap_accesses[i].moment,
+                       entry, load_time));
+        break;
+      end
+    end
+    while (tap_accesses.size() != 0 && tap_accesses[0].moment < load_time) begin
+      void'(tap_accesses.pop_front());
+    end
+  endfunction
+
+  // Judge a pass at the falling edge after its last word, once every
+  // access of that edge is in.
+  always @(negedge core_clk) begin
+    if (tap_pass_ending) begin
+      tap_pass_ending = 1'b0;
+      end_tap_pass(1'b1, "complete");
+    end
+  end
+
+  // tap_clk in core reset
+  int   tap_entry_pulses = 0;
+  logic core_release_judged = 1'b0;
+  logic tap_release_open = 1'b0;
+  int   tap_release_slack = 0;
+  int   tap_edge_shift = 0;
+
+  // Allow the one pulse of reset entry. Its word belongs to a burst that
+  // the reset loses, so it is not scored, and the port's registers take
+  // their reset on it, so it loads nothing.
+  function automatic void check_entry_pulse();
+    realtime from;
+    string   after;
+    int      edge_number;
+    int      since_rise;
+
+    from = core_fall_count == 0 ? 0.0 : core_fall_time;
+    after = core_fall_count == 0 || core_fall_time == 0.0 ? "power-up" : "core_rst_n fell";
+    edge_number = core_edges_after(from);
+
+    // An edge at the very instant of the fall still ends the drain before it.
+    if (edge_number == 0) begin
+      return;
+    end
+
+    tap_entry_pulses++;
+    if (tap_entry_pulses > 1) begin
+      fail($sformatf("tap_clk rose while core_rst_n was low, a second time, on core edge %0d after %s",
+                     edge_number, after));
+    end else if (edge_number > TAP_ENTRY_EDGES) begin
+      fail($sformatf("tap_clk rose while core_rst_n was low, on core edge %0d after %s, allowed up to edge %0d",
+                     edge_number, after, TAP_ENTRY_EDGES));
+    end
+    if (core_clk !== 1'b1) begin
+      fail("tap_clk rose away from a core_clk rising edge");
     end
+
+    // keep the quarter phase of the release before
+    if (core_release_judged) begin
+      since_rise = core_edges_since(core_rise_time);
+      if (tap_release_open ? since_rise < TAP_FIRST_EDGE || since_rise > TAP_FIRST_EDGE + tap_release_slack
+                           : since_rise - tap_edge_shift <= CORE_RELEASE_EDGE
+                             || (since_rise - tap_edge_shift) % 4 != QUARTER_EDGE_PHASE) begin
+        fail($sformatf("tap_clk rose in core reset on core edge %0d after core_rst_n last rose, off the quarter edges",
+                       since_rise));
+      end
+    end
+    note($sformatf("tap_clk pulse on core edge %0d after %s, with tap_valid %b, tap_addr %0d, tap_ready %b",
+                   edge_number, after, tap_valid, tap_addr, tap_ready));
+    tap_held = 1'b0;
+  endfunction
+
+  function automatic void check_tap_edge();
+    real     expected_period;
+    int      edge_number;
+    realtime previous_edge;
+    logic    previous_valid;
     if (core_clk !== 1'b1) begin
       fail("tap_clk rose away from a core_clk rising edge");
     end
 
     // check the edge's phase against the release of core_rst_n
-    if (core_rst_n === 1'b1) begin
-      edge_number = core_edges_since(core_rise_time);
-      if (edge_number <= CORE_RELEASE_EDGE || edge_number % 4 != QUARTER_EDGE_PHASE) begin
-        fail($sformatf("tap_clk rose on core edge %0d after core_rst_n rose, expected edge %0d + 4k after edge %0d",
-                       edge_number, QUARTER_EDGE_PHASE, CORE_RELEASE_EDGE));
+    edge_number = core_edges_since(core_rise_time);
+    if (tap_release_open) begin
+      tap_release_open = 1'b0;
+      if (edge_number < TAP_FIRST_EDGE || edge_number > TAP_FIRST_EDGE + tap_release_slack) begin
+        fail($sformatf("tap_clk first rose on core edge %0d after core_rst_n rose, expected edge %0d",
+                       edge_number, TAP_FIRST_EDGE));
+      end else begin
+        tap_edge_shift = edge_number - TAP_FIRST_EDGE;
       end
+    end else if (edge_number - tap_edge_shift <= CORE_RELEASE_EDGE
+                 || (edge_number - tap_edge_shift) % 4 != QUARTER_EDGE_PHASE) begin
+      fail($sformatf("tap_clk rose on core edge %0d after core_rst_n rose, expected edge %0d + 4k after edge %0d",
+                     edge_number, QUARTER_EDGE_PHASE + tap_edge_shift, CORE_RELEASE_EDGE));
     end
 
     // check the quarter period between edges of one reset interval
     expected_period = 0.008 * core_half_ps;
-    if (tap_last_valid) begin
-      if ($realtime - tap_last_edge < expected_period - 0.01 || $realtime - tap_last_edge > expected_period + 0.01) begin
-        fail($sformatf("tap_clk period %0.3f ns, expected %0.3f ns", $realtime - tap_last_edge, expected_period));
+    previous_edge = tap_last_edge;
+    previous_valid = tap_last_valid;
+    if (previous_valid) begin
+      if ($realtime - previous_edge < expected_period - 0.01 || $realtime - previous_edge > expected_period + 0.01) begin
+        fail($sformatf("tap_clk period %0.3f ns, expected %0.3f ns", $realtime - previous_edge, expected_period));
       end
     end
     tap_last_edge = $realtime;
@@ -637,6 +838,14 @@ module bpp_tb;
         fail("tap word changed while tap_ready was low");
       end
     end
+
+    // A word that no earlier edge held was loaded on the edge before.
+    if (tap_valid === 1'b1 && !tap_held && previous_valid) begin
+      check_tap_load(tap_addr, previous_edge);
+    end
+    if (tap_valid === 1'b1 && tap_ready === 1'b1 && tap_addr === 8'd255) begin
+      tap_pass_ending = 1'b1;
+    end
     if (tap_valid === 1'b1) begin
       check_tap_word();
     end
@@ -651,7 +860,9 @@ module bpp_tb;
   end
 
   always @(posedge tap_clk) begin
-    if (core_judged) begin
+    if (core_rst_n !== 1'b1) begin
+      check_entry_pulse();
+    end else if (core_judged) begin
       check_tap_edge();
     end
 
@@ -672,9 +883,17 @@ module bpp_tb;
     end
   end
 
-  // reset edges
+  // Reads after the fall still count in the pass that the reset cuts, so
+  // the pass ends at the release.
   always @(posedge core_rst_n) begin
     core_rise_time = $realtime;
+    core_release_judged = core_judged;
+    tap_release_open = 1'b1;
+    tap_release_slack = on_core_edge($realtime) ? 1 : 0;
+    if (tap_pass_reads != 0) begin
+      end_tap_pass(1'b0, "cut by a core reset");
+    end
+    tap_accesses.delete();
   end
 
   // A core reset loses every burst in flight.
@@ -689,6 +908,8 @@ module bpp_tb;
     tap_mismatches = 0;
     tap_last_valid = 1'b0;
     tap_stall_left = 0;
+    tap_entry_pulses = 0;
+    tap_accesses.delete();
   end
 
   // Four-state check of the control outputs. The core side is judged from the
@@ -734,8 +955,9 @@ module bpp_tb;
     end
   end
 
+  // The pulse that power-up allows comes before any reset has acted.
   always @(posedge tap_clk) begin
-    if (xcheck_on) begin
+    if (xcheck_on && core_judged) begin
       check_known("tap_valid", tap_valid, "tap_clk");
     end
   end
@@ -1812,13 +2034,18 @@ module bpp_tb;
   endtask
 
   // Leave an access in the bridge, reset the core under it, and make the
-  // first access after the release.
-  task automatic core_reset_in_traffic(input int cycles, input logic [4:0] gain);
+  // first access after the release. With a tap offset of 0 or more, the
+  // reset falls in core cycle TAP_OFFSET + 1 after the next tap_clk edge.
+  task automatic core_reset_in_traffic(input int cycles, input logic [4:0] gain, input int tap_offset = -1);
     int unsigned pending;
     int unsigned first;
     pending = post_read(REG_TAP_GAIN, 32'(gain), 32'h1F, RESP_ANY);
     @(posedge hclk);
     @(posedge hclk);
+    if (tap_offset >= 0) begin
+      @(posedge tap_clk);
+      wait_core_cycles(tap_offset);
+    end
     core_reset_pulse(cycles);
     first = post_read(REG_TAP_GAIN, 32'(GAIN_RESET), 32'h1F, RESP_ANY);
     ahb_wait(pending);
@@ -1861,9 +2088,7 @@ module bpp_tb;
       if (tap_word < 100) begin
         fail("the tap port never reached word 100");
       end
-      @(posedge tap_clk);
-      wait_core_cycles(offset);
-      core_reset_in_traffic(CORE_RESET_MIN + offset, 5'd7);
+      core_reset_in_traffic(CORE_RESET_MIN + offset, 5'd7, offset);
     end
 
     note("a burst after the resets");
@@ -2684,8 +2909,15 @@ module bpp_tb;
   // end of run
   task automatic end_run();
     int total;
+    if (tap_watches != 1) begin
+      fail($sformatf("the tap buffer watch found %0d macros named u_tap_buffer.g_macro[0], expected 1", tap_watches));
+    end
+    if (tap_pass_reads != 0) begin
+      end_tap_pass(1'b0, "open at the end of the run");
+    end
     note($sformatf("%0d timing results, %0d tap bursts (%0d words), AHB %0d OKAY, %0d ERROR, %0d to the other slave",
                    timing_results, tap_bursts, tap_words, ahb_okay, ahb_errors, ahb_other));
+    note($sformatf("%0d tap buffer passes, %0d with an entry read twice or never", tap_passes, tap_pass_faults));
     total = failures + monitor_failures;
     if (total == 0) begin
       $display("BENCH PASS");
@@ -2770,3 +3002,51 @@ module bpp_tb;
   end
 
 endmodule
+
+// Tap buffer macro watch
+
+// Bound to every fakeram_256x64, it reports only from the tap buffer's first
+// macro, which it finds by its instance path. The RTL and the netlist share
+// that path, and the three macros share clock, enable and address.
+module bpp_tb_macro_watch (
+  input logic       clk,
+  input logic       ce_in,
+  input logic       we_in,
+  input logic [7:0] addr_in
+);
+
+  timeunit 1ns;
+  timeprecision 100fs;
+
+
+  function automatic logic path_has(input string path, input string part);
+    for (int i = 0; i + part.len() <= path.len(); i++) begin
+      if (path.substr(i, i + part.len() - 1) == part) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // report every access of the watched macro
+  initial begin
+    if (path_has($sformatf("%m"), "u_tap_buffer.g_macro[0].")) begin
+      bpp_tb.tap_watches++;
+      bpp_tb.note($sformatf("watching the tap buffer accesses at %m"));
+      forever begin
+        @(posedge clk);
+        if (ce_in === 1'b1) begin
+          bpp_tb.tap_buffer_access(we_in, addr_in);
+        end
+      end
+    end
+  end
+
+endmodule
+
+bind fakeram_256x64 bpp_tb_macro_watch u_bench_watch (
+  .clk     (clk),
+  .ce_in   (ce_in),
+  .we_in   (we_in),
+  .addr_in (addr_in)
+);
