--- a/tb/bpp_tb.sv
+++ b/tb/bpp_tb.sv
@@ -221,13 +221,19 @@
     end
   end
 
+  // While hclk_stopped is set, hclk stays low. Its edges keep their places
+  // on the grid, so a restart keeps the phase against core_clk.
+  logic hclk_stopped = 1'b0;
+
   // Place hclk edges half a picosecond off the picosecond grid of core_clk,
   // so that no edge of one clock ever coincides with an edge of the other.
   initial begin : hclk_source
     wait (settings_done);
     #(0.001 * hclk_offset_ps + 0.0005);
     forever begin
-      hclk = ~hclk;
+      if (!hclk_stopped || hclk) begin
+        hclk = ~hclk;
+      end
       #(0.001 * hclk_half_ps);
     end
   end
@@ -1792,6 +1798,8 @@
     reg_check(REG_DROPS, 32'd0, 32'hFFFF_FFFF);
     note($sformatf("AHB monitor: %0d transfers, %0d ERROR responses, %0d wait states", monitor_transfers,
                    monitor_errors, monitor_waits));
+
+    status_snapshot_cases();
   endtask
 
   task automatic run_drops();
@@ -1964,6 +1972,8 @@
     wait_results(20000);
     reg_check(REG_BURSTS, 32'd1, 32'hFFFF_FFFF);
     reg_check(REG_DROPS, 32'd0, 32'hFFFF_FFFF);
+
+    hclk_stop_cases();
   endtask
 
   task automatic run_ahb_reset();
@@ -2773,6 +2783,208 @@
     end
   endtask
 
+  // Core reset while hclk is stopped. The hclk side never sees that reset,
+  // so the core side must keep its acknowledge toggle over it. Both resets
+  // together clear the toggle, after which its value is the parity of the
+  // accesses that the core has served, each of which got OKAY here.
+  task automatic hclk_stop_step(input int index, input logic odd, input logic write_first);
+    logic [15:0] low_addr;
+    logic [31:0] low;
+    logic [31:0] high;
+    logic [4:0]  written;
+    int          served_base;
+    int          served;
+    int unsigned ids[$];
+    string       answers;
+    string       parity;
+    string       first;
+
+    low_addr = PHASOR_BASE + 16'(8 * index);
+    low = index == 0 ? 32'h1111_1111 : random_word();
+    high = index == 0 ? 32'h2222_2222 : random_word();
+    written = 5'(11 + index);
+    parity = odd ? "odd" : "even";
+    first = write_first ? "a write" : "reads";
+    note($sformatf("hclk stopped over a core reset, %s parity, %s first after the restart", parity, first));
+
+    // clear the toggle, then serve accesses up to the parity asked for
+    ahb_drain();
+    reset_now(1'b1, 1'b1);
+    served_base = ahb_okay;
+    wait_core_up();
+    reg_write(low_addr, low);
+    reg_write(low_addr + 16'd4, high);
+    reg_check(low_addr, low, 32'hFFFF_FFFF);
+    reg_write(REG_TAP_GAIN, 32'd5);
+    reg_check(REG_TAP_GAIN, 32'd5, 32'hFFFF_FFFF);
+    if ((ahb_okay - served_base) % 2 != int'(odd)) begin
+      reg_check(REG_ID, {ID_MARK, 12'(bin_lanes)}, 32'hFFFF_FFFF);
+    end
+    served = ahb_okay - served_base;
+
+    // stop hclk low with the bus idle
+    ahb_drain();
+    @(negedge hclk);
+    hclk_stopped = 1'b1;
+    note($sformatf("hclk stopped after %0d accesses served", served));
+
+    // reset the core alone while hclk is stopped
+    wait_core_cycles(50);
+    core_reset_pulse(6);
+    wait_core_cycles(200);
+
+    // queue accesses back to back, then restart hclk
+    if (write_first) begin
+      ids.push_back(post_write(REG_TAP_GAIN, 32'(written), RESP_OKAY));
+      ids.push_back(post_read(REG_TAP_GAIN, 32'(written), 32'hFFFF_FFFF, RESP_OKAY));
+    end
+    ids.push_back(post_read(low_addr, low, 32'hFFFF_FFFF, RESP_OKAY));
+    ids.push_back(post_read(low_addr + 16'd4, high, 32'hFFFF_FFFF, RESP_OKAY));
+    ids.push_back(post_read(REG_ID, {ID_MARK, 12'(bin_lanes)}, 32'hFFFF_FFFF, RESP_OKAY));
+    if (!write_first) begin
+      ids.push_back(post_read(REG_TAP_GAIN, 32'(GAIN_RESET), 32'hFFFF_FFFF, RESP_OKAY));
+    end
+    hclk_stopped = 1'b0;
+    note("hclk restarted");
+    answers = "";
+    foreach (ids[i]) begin
+      ahb_wait(ids[i]);
+      if (ahb_result_resp.exists(ids[i])) begin
+        answers = {answers, $sformatf(" %s 0x%08h", resp_name(ahb_result_resp[ids[i]]), ahb_result_data[ids[i]])};
+      end
+    end
+    note({"answers after the restart:", answers});
+
+    // Read again once any late acknowledge has had time to arrive.
+    repeat (40) @(posedge hclk);
+    reg_check(REG_TAP_GAIN, write_first ? 32'(written) : 32'(GAIN_RESET), 32'hFFFF_FFFF);
+    reg_check(low_addr, low, 32'hFFFF_FFFF);
+    reg_check(low_addr + 16'd4, high, 32'hFFFF_FFFF);
+    reg_check(REG_STATUS, 32'h1, 32'hFFFF_FFFF);
+  endtask
+
+  task automatic hclk_stop_cases();
+    hclk_stop_step(0, 1'b1, 1'b0);
+    hclk_stop_step(1, 1'b0, 1'b0);
+    hclk_stop_step(2, 1'b1, 1'b1);
+    hclk_stop_step(3, 1'b0, 1'b1);
+  endtask
+
+  task automatic run_hclk_stop();
+    start_block();
+    check_defaults();
+    hclk_stop_cases();
+  endtask
+
+  // STATUS against a window rise or fall. The phase of hclk against core_clk
+  // repeats after a whole number of core cycles, so a read posted at the
+  // same point of that pattern samples STATUS in the same core cycle, and an
+  // offset counted from the post moves the edge by one core cycle a step.
+  localparam int STATUS_LEAD = 12;
+
+  // The read samples STATUS about 20 core cycles after the post, a little
+  // more or less with the phase of hclk that the seed draws.
+  localparam int STATUS_OFFSETS = 48;
+
+  int status_repeat = 0;
+
+  function automatic int hclk_repeat_cycles();
+    int a;
+    int b;
+    int rest;
+    a = 2 * core_half_ps;
+    b = 2 * hclk_half_ps;
+    while (b != 0) begin
+      rest = a % b;
+      a = b;
+      b = rest;
+    end
+    return 2 * hclk_half_ps / a;
+  endfunction
+
+  // Post a STATUS read and move the window OFFSET core cycles later. A rise
+  // comes with 64 beats, a fall ends a window that rose STATUS_LEAD cycles
+  // before the post, and the window has no valid beat in its last cycles,
+  // so no write is left in flight when the bank returns to free.
+  task automatic status_step(input logic rise, input int offset, output logic [31:0] value);
+    longint      start;
+    int unsigned id;
+    start = ((core_cycle + STATUS_LEAD + 2) / status_repeat + 1) * status_repeat;
+    if (rise) begin
+      wait_until_cycle(start);
+      id = post_read(REG_STATUS, '0, '0, RESP_OKAY);
+      wait_until_cycle(start + offset);
+      push_burst(8'(offset), -1, 64, 0, 8);
+    end else begin
+      wait_until_cycle(start - STATUS_LEAD);
+      push_burst(8'(offset), -1, 4, 0, STATUS_LEAD + offset - 4);
+      wait_until_cycle(start);
+      id = post_read(REG_STATUS, '0, '0, RESP_OKAY);
+    end
+    ahb_wait(id);
+    value = ahb_result_data.exists(id) ? ahb_result_data[id] : 'x;
+    wait_rx_done();
+  endtask
+
+  // Step the window edge across one STATUS read, and fail on any value that
+  // is neither the one before the edge nor the one after it.
+  task automatic status_sweep(input logic rise, input int offsets, inout int drops);
+    logic [31:0] value;
+    logic [31:0] value_before;
+    logic [31:0] value_after;
+    string       edge_name;
+    int          last_after;
+    int          first_before;
+    value_before = rise ? 32'h1 : 32'h2;
+    value_after = rise ? 32'h2 : 32'h1;
+    edge_name = rise ? "rise" : "fall";
+    last_after = -1;
+    first_before = -1;
+    note($sformatf("STATUS read with the window %s stepped over %0d core cycles", edge_name, offsets));
+    for (int offset = 0; offset < offsets; offset++) begin
+      status_step(rise, offset, value);
+      drops++;
+      note($sformatf("window %s %0d core cycles after the STATUS read: 0x%08h", edge_name, offset, value));
+      if (value === value_after) begin
+        last_after = offset;
+      end else if (value === value_before) begin
+        if (first_before < 0) begin
+          first_before = offset;
+        end
+      end else begin
+        fail($sformatf("STATUS read 0x%08h with the window %s %0d core cycles after the read, expected 0x%08h before the %s or 0x%08h after it",
+                       value, edge_name, offset, value_before, edge_name, value_after));
+      end
+    end
+    if (last_after < 0 || first_before < 0 || first_before < last_after) begin
+      fail($sformatf("the window %s never crossed the STATUS read cleanly: last value after it at offset %0d, first before it at %0d",
+                     edge_name, last_after, first_before));
+    end else begin
+      note($sformatf("the read samples STATUS between the %s at offsets %0d and %0d", edge_name, last_after,
+                     first_before));
+    end
+  endtask
+
+  task automatic status_snapshot_cases();
+    int drops;
+    reg_write(REG_CTRL, 32'd1);
+    rx_idle_valid_percent = 0;
+    status_repeat = hclk_repeat_cycles();
+    note($sformatf("hclk phase repeats every %0d core cycles", status_repeat));
+    drops = 0;
+    status_sweep(1'b1, STATUS_OFFSETS, drops);
+    status_sweep(1'b0, STATUS_OFFSETS, drops);
+    reg_check(REG_DROPS, {16'(drops), 16'd0}, 32'hFFFF_FFFF);
+    reg_check(REG_BURSTS, 32'd0, 32'hFFFF_FFFF);
+    reg_check(REG_STATUS, 32'h1, 32'hFFFF_FFFF);
+  endtask
+
+  task automatic run_status_snapshot();
+    start_block();
+    check_defaults();
+    status_snapshot_cases();
+  endtask
+
   // end of run
   task automatic end_run();
     int total;
@@ -2856,6 +3068,8 @@
       "reset_both": run_reset_both();
       "sweep_core": run_sweep_core();
       "sweep_ahb":  run_sweep_ahb();
+      "hclk_stop":  run_hclk_stop();
+      "status_snapshot": run_status_snapshot();
       default:      fail({"no run named ", test_name});
     endcase
     finish_run();
