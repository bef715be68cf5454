diff -ru a/rtl/bpp_bridge.sv b/rtl/bpp_bridge.sv
--- a/rtl/bpp_bridge.sv
+++ b/rtl/bpp_bridge.sv
@@ -150,26 +150,30 @@
 
   always_ff @(posedge unit_clk) begin
     if (!rst_n) begin
-      aborted    <= 1'b0;
-      reg_req    <= 1'b0;
-      ack_toggle <= 1'b0;
+      aborted <= 1'b0;
+      reg_req <= 1'b0;
     end else begin
       reg_req <= request_seen;
 
       if (request_seen) begin
         aborted <= 1'b0;
-      end else if (busy) begin
-        if (!bus_up) begin
-          aborted <= 1'b1;
-        end
+      end else if (busy && !bus_up) begin
+        aborted <= 1'b1;
+      end
+    end
+  end
 
-        // Answer only a bus side that has stayed out of reset since the request
-        if (reg_done) begin
-          if (bus_up && !aborted) begin
-            ack_toggle <= ~ack_toggle;
-          end
-        end
+  // Answer only a bus side that has stayed out of reset since the request.
+  // A core reset alone keeps the toggle, because the hclk side may not see
+  // it (hclk can be stopped) and would take a cleared toggle for an answer.
+  // The toggle is cleared only while the hclk side is in reset as well.
+  always_ff @(posedge unit_clk) begin
+    if (!rst_n) begin
+      if (!bus_up) begin
+        ack_toggle <= 1'b0;
       end
+    end else if (busy && reg_done && bus_up && !aborted) begin
+      ack_toggle <= ~ack_toggle;
     end
   end
 
diff -ru a/rtl/bpp_control.sv b/rtl/bpp_control.sv
--- a/rtl/bpp_control.sv
+++ b/rtl/bpp_control.sv
@@ -131,6 +131,11 @@
   logic       start_ifft;
   logic       start_inverter;
   logic       idle;
+  logic [1:0] status_bank0;
+  logic [1:0] status_bank1;
+  logic       status_est_busy;
+  logic       status_tb_full;
+  logic       status_handoff_full;
   logic [4:0] tap_gain;
   logic       unit_clock_enable;
   logic       unit_clk;
@@ -355,15 +360,26 @@
     end
   end
 
-  // every resource free and every pipeline empty
+  // every resource free and every pipeline empty, with the other STATUS
+  // fields of the same cycle, so that a STATUS read is one snapshot
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      idle <= 1'b1;
+      idle                <= 1'b1;
+      status_bank0        <= 2'd0;
+      status_bank1        <= 2'd0;
+      status_est_busy     <= 1'b0;
+      status_tb_full      <= 1'b0;
+      status_handoff_full <= 1'b0;
     end else begin
       idle <= (bank0_state == 2'd0) & (bank1_state == 2'd0)
             & (seq_state == SEQ_IDLE) & (est_state == EST_FREE) & (tb_state == TB_FREE)
             & ~diag_ready & ~ifft_pending & ~handoff_full
             & ~sample_busy & ~fft_busy & ~corr_busy & ~peak_busy;
+      status_bank0        <= bank0_state;
+      status_bank1        <= bank1_state;
+      status_est_busy     <= (est_state != EST_FREE);
+      status_tb_full      <= tb_full;
+      status_handoff_full <= handoff_full;
     end
   end
 
@@ -381,11 +397,11 @@
     .enable       (enable),
     .tap_gain     (tap_gain),
     .idle         (idle),
-    .bank0_state  (bank0_state),
-    .bank1_state  (bank1_state),
-    .est_busy     (est_state != EST_FREE),
-    .tb_full      (tb_full),
-    .handoff_full (handoff_full),
+    .bank0_state  (status_bank0),
+    .bank1_state  (status_bank1),
+    .est_busy     (status_est_busy),
+    .tb_full      (status_tb_full),
+    .handoff_full (status_handoff_full),
     .drop_full    (drop_full),
     .drop_short   (drop_short),
     .peak_done    (peak_done),
