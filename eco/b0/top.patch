diff --git a/model/aff_model.py b/model/aff_model.py
index 210f862..9413967 100644
--- a/model/aff_model.py
+++ b/model/aff_model.py
@@ -374,6 +374,7 @@ class Top:
         self.now = None
         self.samples = 0
         self.lock_losses = 0
+        self.lock_lost = 0
 
     @property
     def lock_count(self):
@@ -387,6 +388,12 @@ class Top:
     def timeout(self):
         return (self.lock_register >> 16) & 0xFFF
 
+    def write_status(self, data, strobe=0xF):
+        """A write to STATUS, where only bit 1 acts (write one to clear). The caller applies a loss counted at the
+        write's own edge after the write, so that the bit stays set."""
+        if strobe & 1 and data & 2:
+            self.lock_lost = 0
+
     def tap(self, tick):
         tick = wrap12(tick)
         if self.now is None or 1 <= wrap12(tick - self.now) <= 2047:
@@ -488,6 +495,7 @@ class Top:
             for name, value in vars(EstimatorWord()).items():
                 setattr(word, name, value)
             self.lock_losses += 1
+            self.lock_lost = 1
             if quad is not None:
                 self.clear_region(quad, region)
             return True
diff --git a/rtl/top/aff_registers.sv b/rtl/top/aff_registers.sv
index 6e32ff4..da281cf 100644
--- a/rtl/top/aff_registers.sv
+++ b/rtl/top/aff_registers.sv
@@ -283,6 +283,20 @@ module aff_registers (
     end
   end
 
+  // Sticky lock lost, set at the edge at which LOCK_LOSSES counts. A loss at the edge of a clearing write wins.
+  logic        lock_lost;
+  logic        lock_lost_clear;
+
+  assign lock_lost_clear = config_write & (register_index == 6'h02) & request_strobe[0] & request_data[1];
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      lock_lost <= 1'b0;
+    end else begin
+      lock_lost <= count_pulse[18] | (lock_lost & ~lock_lost_clear);
+    end
+  end
+
   // Register read
   always_comb begin
     register_read = 32'd0;
@@ -290,7 +304,7 @@ module aff_registers (
       case (register_index)
         6'h00: register_read = BLOCK_ID;
         6'h01: register_read = {30'd0, estimator_enable, cfg_enable};
-        6'h02: register_read = {29'd0, global_word[63], 1'b0, clear_pending | clear_active};
+        6'h02: register_read = {29'd0, global_word[63], lock_lost, clear_pending | clear_active};
         6'h03: register_read = {24'd0, burst_ticks};
         6'h04: register_read = {20'd0, phase_tolerance};
         6'h05: register_read = {4'd0, timeout, tolerance, lock_count};
diff --git a/tb/aff_top_tb.sv b/tb/aff_top_tb.sv
index 153ef91..c1e0f94 100644
--- a/tb/aff_top_tb.sv
+++ b/tb/aff_top_tb.sv
@@ -2006,6 +2006,7 @@ module aff_top_tb;
     int r;
     int deadline;
     int losses;
+    int sample_tick;
     logic [63:0] value;
     logic [31:0] data;
     power_on();
@@ -2062,7 +2063,7 @@ module aff_top_tb;
     read_state(r, value);
     if (value !== 64'd0) fail($sformatf("state after lock loss %h", value));
     expect_register(ADDR_GLOBAL_HI, 32'h0, '1, "GLOBAL_HI after lock loss");
-    expect_register(ADDR_STATUS, 32'h0, 32'h7, "STATUS after lock loss");
+    expect_register(ADDR_STATUS, 32'h2, 32'h7, "STATUS after lock loss");
 
     // a new period in the cleared region
     lamp = add_lamp(0, r, 360, 120, tick + 20, 8, 16, 2);
@@ -2080,6 +2081,166 @@ module aff_top_tb;
     stop_traffic();
     check_histogram_region(0, r, "new period");
     check_counters("histogram");
+
+    // A peak needs LOCK's count of samples (4 here) in the peak bin of each polarity. With 3 the search stores
+    // the peak bins without the found bit, with 4 it sets it.
+    write_register(ADDR_LOCK, 32'h0FFF_0404);
+    for (int count = 3; count <= 4; count++) begin
+      write_register(histogram_address(0, histogram_word(1, 9, 1'b1, 5), 2), 32'(count) << 16);
+      write_register(histogram_address(0, histogram_word(1, 9, 1'b0, 9), 0), 32'(count) << 16);
+      deadline = tick + 2000;
+      do begin
+        cycles(500);
+        read_register(state_address(64 + 9, 0), data);
+      end while ((data[8:1] !== {4'd5, 4'd9} || data[0] !== 1'(count == 4)) && tick < deadline);
+      if (data[8:0] !== {4'd5, 4'd9, 1'(count == 4)})
+        fail($sformatf("peak result %h of q1 region 9 with %0d samples in each peak bin", data[8:0], count));
+    end
+
+    // With PHASE_TOL at 2,048 every sample of a locked region is in phase. One 150 ticks before the predicted ON
+    // edge must still move the word's last sample tick.
+    write_register(ADDR_PHASE_TOL, 32'h0000_0800);
+    write_register(ADDR_LOCK, 32'h0FFF_0408);
+    value = locked_state(250, 250, tick & 4095, (tick + 250) & 4095, tick & 4095);
+    write_state(64 * 2 + 5, value);
+    table_from_state(2, 5, value);
+    sample_tick = tick + 1350;
+    group_reserved[2][region_group(5, 6, 6)] = 1'b1;
+    plan_pixel(2, sample_tick - 250, region_group(5, 6, 6), 0, 1'b0);
+    plan_pixel(2, sample_tick, region_group(5, 6, 6), 1, 1'b1);
+    wait_until_tick(sample_tick + 20);
+    drain();
+    cycles(100);
+    read_register(state_address(64 * 2 + 5, 0), data);
+    if (data[16:5] !== 12'(sample_tick))
+      fail($sformatf("last sample tick %0d, expected %0d", data[16:5], sample_tick & 4095));
+  endtask
+
+  // Sticky lock lost in STATUS bit 1. A locked region word whose last consistent sample lies 2,100 ticks back
+  // times out at its next sweep visit, once a time-base word has given the top its tick.
+  task automatic lose_lock(int word);
+    write_state(word, locked_state(250, 250, tick & 4095, (tick + 250) & 4095, (tick - 2100) & 4095));
+  endtask
+
+  // One run from a fresh rst_n: after the timed-out word is written, wait some axi_aclk edges, then either read
+  // LOCK_LOSSES or write 1 to STATUS bit 1. The two are served at the same clk edge for the same wait, and the
+  // result is whether the read counted the loss, or whether the write left the bit clear.
+  task automatic lock_loss_trial(int reset_edges, int wait_edges, bit clear, output bit result);
+    logic [31:0] data;
+    longint settled;
+    pulse_resets(reset_edges, 0);
+    wait_available();
+    push_word(0, make_word(0, 1, 0, 0, 1'b0), 1'b0);
+    cycles(20);
+    lose_lock(7);
+    settled = edge_number + 1400;
+    repeat (wait_edges) next_axi_edge();
+    if (clear) begin
+      write_register(ADDR_STATUS, 32'h2);
+    end else begin
+      read_register(ADDR_LOCK_LOSSES, data);
+      result = (data == 32'd1);
+    end
+    while (edge_number < settled) @(cycle_done);
+    expect_register(ADDR_LOCK_LOSSES, 32'd1, '1, "LOCK_LOSSES after a trial");
+    if (clear) begin
+      read_register(ADDR_STATUS, data);
+      result = !data[1];
+    end
+  endtask
+
+  // The wait at which a read first counts the loss is found by bisection. Around it, a write of 1 must clear the
+  // bit exactly when the read in its place counts the loss, so a loss at the edge of the write leaves the bit set.
+  // Service edges fall on axi_aclk edges, so a reset of 4 and of 5 clk edges puts the loss on either parity.
+  task automatic lock_loss_meeting(int reset_edges);
+    bit counted;
+    bit cleared;
+    int early;
+    int late;
+    int middle;
+    early = 0;
+    late = 320;
+    lock_loss_trial(reset_edges, early, 1'b0, counted);
+    if (counted) fail("lock loss counted before the sweep could reach the word");
+    lock_loss_trial(reset_edges, late, 1'b0, counted);
+    if (!counted) fail($sformatf("lock loss not counted %0d axi_aclk edges after the word was written", late));
+    while (late - early > 1) begin
+      middle = (early + late) / 2;
+      lock_loss_trial(reset_edges, middle, 1'b0, counted);
+      if (counted) late = middle;
+      else early = middle;
+    end
+    note($sformatf("reset of %0d edges: a read %0d axi_aclk edges after the write counts the loss", reset_edges, late));
+    for (int wait_edges = late - 2; wait_edges <= late + 1; wait_edges++) begin
+      lock_loss_trial(reset_edges, wait_edges, 1'b0, counted);
+      lock_loss_trial(reset_edges, wait_edges, 1'b1, cleared);
+      if (counted != (wait_edges >= late)) fail($sformatf("read after %0d edges not repeatable", wait_edges));
+      if (cleared && !counted)
+        fail($sformatf("write of 1 after %0d edges, at or before the loss, left STATUS bit 1 clear", wait_edges));
+      if (!cleared && counted)
+        fail($sformatf("write of 1 after %0d edges, after the loss, left STATUS bit 1 set", wait_edges));
+    end
+  endtask
+
+  task automatic test_lock_lost();
+    logic [1:0] response;
+    power_on();
+    expect_register(ADDR_STATUS, 32'h0, 32'h7, "STATUS after reset");
+    tick = 3000;
+    push_word(0, make_word(0, 1, 0, 0, 1'b0), 1'b0);
+    cycles(20);
+
+    // set by a region's loss, and kept through reads and writes that do not clear it
+    lose_lock(5);
+    cycles(1400);
+    expect_register(ADDR_LOCK_LOSSES, 32'd1, '1, "LOCK_LOSSES after a time-out");
+    expect_register(ADDR_STATUS, 32'h2, 32'h7, "STATUS after a lock loss");
+    cycles(500);
+    expect_register(ADDR_STATUS, 32'h2, 32'h7, "STATUS read again");
+    write_register(ADDR_STATUS, 32'h0);
+    expect_register(ADDR_STATUS, 32'h2, 32'h7, "STATUS after a write of 0");
+    write_register(ADDR_STATUS, 32'hFFFF_FFFD);
+    expect_register(ADDR_STATUS, 32'h2, 32'h7, "STATUS after a write of 1 to every other bit");
+    axi_write(ADDR_STATUS, 32'h0000_0002, 4'b1110, response);
+    expect_register(ADDR_STATUS, 32'h2, 32'h7, "STATUS after a write of 1 without the byte 0 strobe");
+    write_register(ADDR_BURST, 32'h0000_0002);
+    expect_register(ADDR_STATUS, 32'h2, 32'h7, "STATUS after a write of 1 to BURST");
+    write_register(ADDR_BURST, BURST_RESET);
+
+    // cleared by a write of 1, set again by the next loss, and cleared by a write of all ones
+    write_register(ADDR_STATUS, 32'h0000_0002);
+    expect_register(ADDR_STATUS, 32'h0, 32'h7, "STATUS after a write of 1");
+    cycles(1400);
+    expect_register(ADDR_STATUS, 32'h0, 32'h7, "STATUS without a further loss");
+
+    // a lock bit cleared through the state window, upper lane first so that no sweep sees a timed-out word
+    write_state(64 * 2 + 4, locked_state(250, 250, tick & 4095, (tick + 250) & 4095, tick & 4095));
+    cycles(1400);
+    write_register(state_address(64 * 2 + 4, 1), 32'h0);
+    write_register(state_address(64 * 2 + 4, 0), 32'h0);
+    cycles(1400);
+    expect_register(ADDR_LOCK_LOSSES, 32'd1, '1, "LOCK_LOSSES after an unlock through the state window");
+    expect_register(ADDR_STATUS, 32'h0, 32'h7, "STATUS after an unlock through the state window");
+    lose_lock(64 * 3 + 9);
+    cycles(1400);
+    expect_register(ADDR_LOCK_LOSSES, 32'd2, '1, "LOCK_LOSSES after a second time-out");
+    expect_register(ADDR_STATUS, 32'h2, 32'h7, "STATUS after a second loss");
+
+    // axi_aresetn alone keeps it, rst_n clears it
+    pulse_resets(0, 4);
+    wait_available();
+    expect_register(ADDR_STATUS, 32'h2, 32'h7, "STATUS after axi_aresetn");
+    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
+    expect_register(ADDR_STATUS, 32'h0, 32'h7, "STATUS after a write of all ones");
+    lose_lock(64 * 1 + 2);
+    cycles(1400);
+    expect_register(ADDR_STATUS, 32'h2, 32'h7, "STATUS after a third loss");
+    pulse_resets(4, 0);
+    wait_available();
+    expect_register(ADDR_STATUS, 32'h0, 32'h7, "STATUS after rst_n");
+
+    // a loss and a clearing write on one edge
+    for (int reset_edges = 4; reset_edges <= 5; reset_edges++) lock_loss_meeting(reset_edges);
   endtask
 
   // Register file, memory windows and requests that meet
@@ -2775,6 +2936,7 @@ module aff_top_tb;
       "resets": test_resets();
       "reset_transfer": test_reset_transfer();
       "random_start": test_random_start();
+      "lock_lost": test_lock_lost();
       default: fail({"unknown test ", test_name});
     endcase
     note($sformatf("%s done after %0d cycles", test_name, edge_number));
