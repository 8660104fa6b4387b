diff -ru a/tb/ilkn_rx_tb.sv b/tb/ilkn_rx_tb.sv
--- a/tb/ilkn_rx_tb.sv
+++ b/tb/ilkn_rx_tb.sv
@@ -120,7 +120,8 @@
     scan_en = 1'b0;
   end
 
-  assign scan_in = '0;
+  logic [59:0] scan_data = '0;
+  assign scan_in = scan_data;
 
   // RESULT
   int failures = 0;
@@ -155,7 +156,10 @@
   endfunction
 
   // REGISTER PORT DRIVER
+  localparam logic [11:0] REG_LANES_LOST = 12'h007;
+
   logic [23:0] enable_mask = '1;       // lane enables as last written
+  bit align_lost_seen = 0;            // egress_aligned fell since the last core reset or ALIGN_LOST clear
   int access_cycles_max = 0;
   int last_access_cycles = 0;
   realtime request_time = 0;
@@ -203,6 +207,8 @@
     logic [31:0] unused;
     int lane;
     reg_access(1, address, data, unused, now);
+    if (address == REG_ALIGN_STATUS && data[1])
+      align_lost_seen = 0;
     if (address >= 12'h400 && address < 12'h800 && address[7:0] == GREG_LANE_ENABLE)
       for (int i = 0; i < LANES_PER_GROUP; i++) begin
         lane = 6 * ((address - 12'h400) >> 8) + i;
@@ -257,17 +263,26 @@
     req_q = cfg_req;
   endtask
 
+  // A shift of random data leaves the register port in any state until the
+  // resets after test mode, so the handshake is not judged in between.
+  bit handshake_unchecked = 0;
+
   always @(posedge reg_clk)
-    if (reg_rst_n === 1'b1 && core_rst_n === 1'b1)
+    if (reg_rst_n === 1'b1 && core_rst_n === 1'b1 && !handshake_unchecked)
       check_handshake();
     else begin
       ack_q = cfg_ack;
       req_q = cfg_req;
     end
 
+  // A scan shift leaves cfg_ack at whatever the chains carry
   always @(posedge scan_clk)
-    if (test_mode === 1'b1)
+    if (test_mode === 1'b1 && scan_en !== 1'b1 && !handshake_unchecked)
       check_handshake();
+    else if (test_mode === 1'b1) begin
+      ack_q = cfg_ack;
+      req_q = cfg_req;
+    end
 
   // TEST MODE MONITOR
   // Every register of the block runs on scan_clk in test mode, so the lane
@@ -442,6 +457,7 @@
     if (core_rst_n !== 1'b1) begin
       phase = 0;
       aligned_q = 1'b0;
+      align_lost_seen = 0;
     end else if (scoreboard_on) begin
       if (egress_aligned && !aligned_q) begin
         align_rises++;
@@ -460,6 +476,7 @@
       end
       if (!egress_aligned && aligned_q) begin
         align_falls++;
+        align_lost_seen = 1;
         if (verbose)
           note($sformatf("egress_aligned fell after %0d rows from frame %0d", rows - rows_at_align, first_frame));
       end
@@ -528,7 +545,7 @@
   // Disabled lanes are held in rx reset, so they show neither lock nor up.
   task automatic check_status(input string what);
     logic [5:0] enables;
-    read_check(REG_ALIGN_STATUS, 32'h1, what);
+    read_check(REG_ALIGN_STATUS, {30'h0, align_lost_seen, 1'b1}, what);
     read_check(REG_LANES_ENABLED, {8'h0, enable_mask}, what);
     read_check(REG_LANES_UP, {8'h0, enable_mask}, what);
     for (int g = 0; g < GROUPS; g++) begin
@@ -862,9 +879,9 @@
 
   // REGISTER PORT
   task automatic test_registers();
-    logic [11:0] unmapped [20] = '{12'h007, 12'h008, 12'h0FF, 12'h100, 12'h106, 12'h206, 12'h3FF, 12'h405,
-                                   12'h40F, 12'h415, 12'h417, 12'h43D, 12'h440, 12'h4FF, 12'h705, 12'h7FF,
-                                   12'h800, 12'h806, 12'hC00, 12'hFFF};
+    logic [11:0] unmapped [19] = '{12'h008, 12'h0FF, 12'h100, 12'h106, 12'h206, 12'h3FF, 12'h405, 12'h40F,
+                                   12'h415, 12'h417, 12'h43D, 12'h440, 12'h4FF, 12'h705, 12'h7FF, 12'h800,
+                                   12'h806, 12'hC00, 12'hFFF};
     logic [31:0] patterns [5] = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h0000_0001, 32'h8000_0000, 32'h0000_0000};
     logic [31:0] mf_writes [10] = '{32'd128, 32'd8192, 32'd127, 32'd8193, 32'd0, 32'h3FFF, 32'd129, 32'd8191,
                                     32'hFFFF_FFFF, 32'd2048};
@@ -888,6 +905,7 @@
     read_check(REG_ALIGN_ERRORS, 32'h0, "reset value");
     read_check(REG_ALIGN_COUNT, 32'h0, "reset value");
     read_check(REG_SCRATCH, 32'h0, "reset value");
+    read_check(REG_LANES_LOST, 32'h0, "reset value");
     for (int g = 0; g < GROUPS; g++) begin
       read_check(group_addr(g, GREG_LANE_ENABLE), 32'h3F, "reset value");
       read_check(group_addr(g, GREG_MF_LENGTH), 32'd2048, "reset value");
@@ -955,6 +973,16 @@
       read_check(group_addr(g, GREG_DIAG_STATUS), 32'h0, "DIAG_STATUS after a write");
     end
 
+    // LANES_LOST is write-1-to-clear
+    reg_write(REG_LANES_LOST, 32'hFFFF_FFFF);
+    read_check(REG_LANES_LOST, 32'h0, "LANES_LOST after writing 1 to every bit");
+    reg_write(REG_LANES_LOST, 32'hFF00_0000);
+    read_check(REG_LANES_LOST, 32'h0, "LANES_LOST after writing 1 to bits 31:24");
+    reg_write(REG_LANES_LOST, 32'h0);
+    read_check(REG_LANES_LOST, 32'h0, "LANES_LOST after a write of 0");
+    read_check(REG_SCRATCH, 32'h0, "SCRATCH after the LANES_LOST writes");
+    read_check(REG_ALIGN_STATUS, 32'h0, "ALIGN_STATUS after the LANES_LOST writes");
+
     // Counters cleared by a write stay at zero
     reg_write(REG_ALIGN_ERRORS, 32'hFFFF_FFFF);
     reg_write(REG_ALIGN_COUNT, 32'h1234);
@@ -1953,7 +1981,7 @@
     if (align_rises != rises)
       fail("aligned with one lane 40 blocks behind the others");
     read_check(REG_ALIGN_ERRORS, 32'h1, "hunting with one lane 40 blocks behind");
-    read_check(REG_ALIGN_STATUS, 32'h0, "hunting with one lane 40 blocks behind");
+    read_check(REG_ALIGN_STATUS, 32'h2, "hunting with one lane 40 blocks behind");
 
     for (int lane = 0; lane < LANES; lane++)
       if (lane != late)
@@ -2399,6 +2427,566 @@
     check_align_count("functional mode after test mode");
   endtask
 
+  // LANE-LOSS RECORD
+  task automatic wait_lanes_down(input logic [23:0] lanes, input real timeout_ns, input string what);
+    logic [31:0] data;
+    realtime start;
+    start = $realtime;
+    do begin
+      reg_read(REG_LANES_UP, data, 1);
+      if ($realtime - start > timeout_ns) begin
+        fail($sformatf("%s: LANES_UP 0x%06h after %0.0f ns, lanes 0x%06h still up", what, data, timeout_ns,
+                       data[23:0] & lanes));
+        return;
+      end
+    end while ((data[23:0] & lanes) != 0);
+  endtask
+
+  task automatic clear_loss_record(input string what);
+    reg_write(REG_LANES_LOST, 32'hFFFF_FFFF);
+    reg_write(REG_ALIGN_STATUS, 32'h2);
+    read_check(REG_LANES_LOST, 32'h0, what);
+    read_check(REG_ALIGN_STATUS, {31'h0, egress_aligned}, what);
+  endtask
+
+  task automatic test_lane_loss();
+    logic [31:0] data;
+    logic [31:0] firmware_read;
+    int falls;
+
+    watchdog_ns = 1.5e6;
+    setup_lanes(-100.0, 100.0, 4, -1);
+    power_up(100.0);
+    bring_up("lane loss bring-up");
+    wait_frames(1);
+    read_check(REG_LANES_LOST, 32'h0, "after bring-up");
+    read_check(REG_ALIGN_STATUS, {30'h0, align_lost_seen, 1'b1}, "after bring-up");
+    clear_loss_record("after bring-up");
+
+    // Loss of lane 5
+    falls = align_falls;
+    inject_scram_jump[5] = 3;
+    wait_lanes_down(24'h20, 6 * frame_ns(), "lane 5 loss");
+    reg_read(REG_LANES_LOST, firmware_read, 1);
+    if (firmware_read !== 32'h20)
+      fail($sformatf("LANES_LOST 0x%08h in the first read after LANES_UP showed lane 5 down", firmware_read));
+    read_check(REG_ALIGN_STATUS, 32'h2, "lane 5 lost, hunting", 1);
+    wait_aligned(8 * frame_ns(), "lane 5 up again");
+    if (align_falls == falls)
+      fail("egress_aligned did not fall when lane 5 was lost");
+    read_check(REG_LANES_LOST, 32'h20, "lane 5 up again");
+    read_check(REG_ALIGN_STATUS, 32'h3, "aligned again after lane 5 was lost");
+    read_check(REG_LANES_UP, 32'h00FF_FFFF, "lane 5 up again");
+    counter_check(5, CNT_LOCK, 1, "lane 5 loss");
+
+    // LANES_LOST writes: only a 1 clears, bits 31:24 read 0
+    reg_write(REG_LANES_LOST, 32'h0);
+    read_check(REG_LANES_LOST, 32'h20, "LANES_LOST after a write of 0");
+    reg_write(REG_LANES_LOST, 32'hFFFF_FFDF);
+    read_check(REG_LANES_LOST, 32'h20, "LANES_LOST after writing 1 to every bit but bit 5");
+    reg_write(REG_LANES_LOST, 32'hFF00_0000);
+    read_check(REG_LANES_LOST, 32'h20, "LANES_LOST after writing 1 to bits 31:24");
+    reg_write(REG_SCRATCH, 32'hFFFF_FFFF);
+    read_check(REG_SCRATCH, 32'hFFFF_FFFF, "SCRATCH written with both records set");
+    read_check(REG_LANES_LOST, 32'h20, "LANES_LOST after writes to other addresses");
+    read_check(REG_ALIGN_STATUS, 32'h3, "ALIGN_STATUS after writes to other addresses");
+
+    // ALIGN_STATUS writes: bit 0 is read-only, bit 1 W1C, bits 31:2 read 0
+    reg_write(REG_ALIGN_STATUS, 32'h0);
+    read_check(REG_ALIGN_STATUS, 32'h3, "ALIGN_STATUS after a write of 0");
+    reg_write(REG_ALIGN_STATUS, 32'hFFFF_FFFD);
+    read_check(REG_ALIGN_STATUS, 32'h3, "ALIGN_STATUS after writing 1 to every bit but ALIGN_LOST");
+    reg_write(REG_ALIGN_STATUS, 32'hFFFF_FFFF);
+    read_check(REG_ALIGN_STATUS, 32'h1, "ALIGN_STATUS after a write of 0xFFFFFFFF while aligned");
+    read_check(REG_LANES_LOST, 32'h20, "LANES_LOST after the ALIGN_STATUS writes");
+
+    // Lane 5 lost again and lane 17 lost between the read and the write-back
+    // of the value read. Two losses of lane 5 read as one.
+    reg_write(counter_addr(5, CNT_LOCK), 32'h0);
+    wait_mid_frame(30);
+    inject_scram_jump[5] = 3;
+    inject_scram_jump[17] = 3;
+    wait_lanes_down(24'h02_0020, 6 * frame_ns(), "lanes 5 and 17 loss");
+    reg_write(REG_LANES_LOST, firmware_read, 1);
+    read_check(REG_LANES_LOST, 32'h0002_0000, "write-back of the first read after lane 5 was lost again and lane 17 lost", 1);
+    read_check(REG_LANES_UP, 32'h00FD_FFDF, "LANES_UP after the write-back", 1);
+    wait_aligned(8 * frame_ns(), "lanes 5 and 17 up again");
+    counter_check(5, CNT_LOCK, 1, "lane 5 lost again");
+    read_check(REG_LANES_LOST, 32'h0002_0000, "lanes 5 and 17 up again");
+    reg_write(REG_LANES_LOST, 32'h0002_0000);
+    read_check(REG_LANES_LOST, 32'h0, "after clearing bit 17");
+    read_check(REG_ALIGN_STATUS, 32'h3, "after lanes 5 and 17 were lost");
+    reg_write(REG_ALIGN_STATUS, 32'h2);
+
+    // Disabling an up lane records no loss, but the mask change costs alignment
+    falls = align_falls;
+    reg_write(group_addr(1, GREG_LANE_ENABLE), 32'h3D);
+    wait_lanes_down(24'h80, 2000.0, "lane 7 disabled");
+    read_check(REG_LANES_ENABLED, 32'h00FF_FF7F, "lane 7 disabled", 1);
+    read_check(REG_LANES_LOST, 32'h0, "lane 7 disabled while up", 1);
+    wait_aligned(10 * frame_ns(), "lane 7 disabled");
+    if (align_falls == falls)
+      fail("disabling lane 7 did not realign");
+    read_check(REG_LANES_LOST, 32'h0, "aligned with lane 7 disabled");
+    read_check(REG_ALIGN_STATUS, 32'h3, "aligned with lane 7 disabled");
+    reg_write(REG_ALIGN_STATUS, 32'h2);
+    read_check(REG_ALIGN_STATUS, 32'h1, "aligned with lane 7 disabled, ALIGN_LOST cleared");
+
+    // Enabling it again
+    falls = align_falls;
+    reg_write(group_addr(1, GREG_LANE_ENABLE), 32'h3F);
+    wait_aligned(10 * frame_ns(), "lane 7 enabled");
+    if (align_falls == falls)
+      fail("enabling lane 7 did not realign");
+    read_check(REG_LANES_LOST, 32'h0, "lane 7 enabled again");
+    read_check(REG_ALIGN_STATUS, 32'h3, "aligned after lane 7 was enabled again");
+    reg_write(REG_ALIGN_STATUS, 32'h2);
+
+    // A write that leaves the mask unchanged
+    falls = align_falls;
+    reg_write(group_addr(2, GREG_LANE_ENABLE), 32'h3F);
+    wait_frames(1.5);
+    if (align_falls != falls)
+      fail("a LANE_ENABLE write that leaves the mask unchanged broke alignment");
+    read_check(REG_LANES_LOST, 32'h0, "after a LANE_ENABLE write that leaves the mask unchanged");
+    read_check(REG_ALIGN_STATUS, 32'h1, "after a LANE_ENABLE write that leaves the mask unchanged");
+    check_status("lane loss, functional mode end");
+    if (relock_total() != 3)
+      fail($sformatf("%0d serdes_relock pulses for three scrambler state losses", relock_total()));
+
+    // Accesses against a fall, in test mode
+    rx_clocks_on = 0;
+    wait_ns(5.0);
+    enter_test_mode();
+    skip_spacing = 2;
+    tx_on_scan_clk = 1;
+    relock_allowed = 1;
+    wait_test_alignment("lane loss in test mode");
+    probe_alignment_events();
+    check_align_lost_against_event();
+    check_lane_loss_against_event(9);
+    relock_allowed = 0;
+  endtask
+
+  // ACCESSES AGAINST A FALL
+  // In test mode, as for the counters. The event is a lane's loss of
+  // meta-frame lock on its third scrambler state mismatch in a row, or the
+  // fall of egress_aligned after one extra payload word on align_lane. Both
+  // registers are cleared before each trial, with no event pending. Returns
+  // what the access read, or for a write what the register reads once the
+  // lane is up or the egress aligned again.
+  task automatic loss_trial(input int lane, input bit align_event, input bit write, input logic [11:0] address,
+                            input logic [31:0] wdata, input int offset, output logic [31:0] value);
+    longint frame_bits;
+    int event_word;
+    logic [31:0] data;
+    realtime launch;
+
+    reg_write(REG_LANES_LOST, 32'hFFFF_FFFF, 1);
+    reg_write(REG_ALIGN_STATUS, 32'h2, 1);
+    wait_frame_middle(lane);
+    frame_bits = 64'(mf_length) * 67;
+    if (align_event) begin
+      skip_override_lane = lane;
+      skip_override_frame = tx_frame[lane] + 1;
+      event_word = int'((sync_end_bit[lane] + 2 * frame_bits) / 32) + align_delay[0];
+    end else begin
+      inject_scram_jump[lane] = 3;
+      event_word = int'((sync_end_bit[lane] + 3 * frame_bits + 67) / 32);
+    end
+
+    watch_word[lane] = event_word;
+    watch_ns[lane] = 0.0;
+    while (tx_words[lane] < event_word - offset)
+      @(posedge scan_clk);
+    @(negedge scan_clk);
+    reg_access(write, address, wdata, data, 1);
+    launch = request_time;
+    while (tx_words[lane] <= event_word + 1)
+      @(negedge scan_clk);
+    if (watch_ns[lane] == 0.0 || int'((watch_ns[lane] - launch) / scan_period_ns) != offset)
+      fail($sformatf("lane %0d: event word sent %0.1f ns from the access to 0x%03h, planned %0d cycles", lane,
+                     watch_ns[lane] - launch, address, offset));
+
+    if (align_event) begin
+      wait_test_alignment("after an access against the fall of egress_aligned");
+      skip_override_frame = -1;
+    end else
+      wait_lane_up(lane, "after an access against a lane loss");
+    value = data;
+    if (write)
+      reg_read(address, value, 1);
+    if (verbose)
+      note($sformatf("%s 0x%03h at offset %0d: 0x%08h", write ? "write" : "read", address, offset, value));
+  endtask
+
+  // Reads at rising offsets find the first that returns the value before the
+  // event, which is the event's own cycle. Every read must return the value
+  // before it or the value after it. Returns 1000 where none is found.
+  task automatic find_event_cycle(input int lane, input bit align_event, input logic [11:0] address,
+                                  input logic [31:0] value_before, input logic [31:0] value_after, input int first,
+                                  output int same_cycle);
+    logic [31:0] value;
+    int start;
+    int offset;
+    int failures_before;
+
+    failures_before = failures;
+    start = first;
+    offset = start;
+    same_cycle = 1000;
+    while (offset <= 20 && offset <= same_cycle + 1) begin
+      loss_trial(lane, align_event, 0, address, 32'h0, offset, value);
+      if (value !== value_before && value !== value_after)
+        fail($sformatf("read 0x%03h at offset %0d gave 0x%08h, neither 0x%08h before the event nor 0x%08h after it",
+                       address, offset, value, value_before, value_after));
+      else if (value === value_before && offset == start) begin
+        if (start <= -36) begin
+          fail($sformatf("a read of 0x%03h raised %0d cycles after the event still misses it", address, -start));
+          same_cycle = 1000;
+          return;
+        end
+        start -= 8;
+        offset = start;
+        continue;
+      end else if (value === value_before && same_cycle == 1000)
+        same_cycle = offset;
+      else if (value === value_after && same_cycle != 1000)
+        fail($sformatf("a read of 0x%03h at offset %0d sees the event that a read at offset %0d missed", address,
+                       offset, same_cycle));
+      if (failures > failures_before) begin
+        same_cycle = 1000;
+        return;
+      end
+      offset++;
+    end
+    if (same_cycle == 1000)
+      fail($sformatf("even a read of 0x%03h raised 20 cycles before the event sees it", address));
+  endtask
+
+  // ALIGN_STATUS gives both bits from one cycle: 0x1 up to the fall and 0x2 after it
+  task automatic check_align_lost_against_event();
+    logic [31:0] value;
+    int same_cycle;
+
+    find_event_cycle(align_lane, 1, REG_ALIGN_STATUS, 32'h1, 32'h2, 2, same_cycle);
+    if (same_cycle == 1000)
+      return;
+    loss_trial(align_lane, 1, 1, REG_ALIGN_STATUS, 32'h2, same_cycle - 1, value);
+    if (value !== 32'h1)
+      fail($sformatf("ALIGN_STATUS reads 0x%08h after a W1C of ALIGN_LOST in the cycle after the fall", value));
+    loss_trial(align_lane, 1, 1, REG_ALIGN_STATUS, 32'h2, same_cycle, value);
+    if (value !== 32'h3)
+      fail($sformatf("ALIGN_STATUS reads 0x%08h after a W1C of ALIGN_LOST in the cycle of the fall", value));
+    loss_trial(align_lane, 1, 1, REG_ALIGN_STATUS, 32'h2, same_cycle + 1, value);
+    if (value !== 32'h3)
+      fail($sformatf("ALIGN_STATUS reads 0x%08h after a W1C of ALIGN_LOST in the cycle before the fall", value));
+    note($sformatf("ALIGN_STATUS meets the access raised at offset %0d from the fall of egress_aligned", same_cycle));
+  endtask
+
+  // The cycle of the fall is found on LANES_UP, which reads bit L at 1 in it
+  task automatic check_lane_loss_against_event(input int lane);
+    logic [31:0] value;
+    logic [31:0] lane_bit;
+    int same_cycle;
+
+    lane_bit = 32'h1 << lane;
+    find_event_cycle(lane, 0, REG_LANES_UP, 32'h00FF_FFFF, 32'h00FF_FFFF & ~lane_bit, -4, same_cycle);
+    if (same_cycle == 1000)
+      return;
+
+    loss_trial(lane, 0, 0, REG_LANES_LOST, 32'h0, same_cycle - 1, value);
+    if (value !== lane_bit)
+      fail($sformatf("LANES_LOST read 0x%08h in the cycle after the fall of lane %0d", value, lane));
+    loss_trial(lane, 0, 0, REG_LANES_LOST, 32'h0, same_cycle, value);
+    if (value !== 32'h0)
+      fail($sformatf("LANES_LOST read 0x%08h in the cycle of the fall of lane %0d", value, lane));
+    loss_trial(lane, 0, 0, REG_LANES_LOST, 32'h0, same_cycle + 1, value);
+    if (value !== 32'h0)
+      fail($sformatf("LANES_LOST read 0x%08h in the cycle before the fall of lane %0d", value, lane));
+
+    loss_trial(lane, 0, 1, REG_LANES_LOST, lane_bit, same_cycle - 1, value);
+    if (value !== 32'h0)
+      fail($sformatf("LANES_LOST reads 0x%08h after a W1C in the cycle after the fall of lane %0d", value, lane));
+    loss_trial(lane, 0, 1, REG_LANES_LOST, lane_bit, same_cycle, value);
+    if (value !== lane_bit)
+      fail($sformatf("LANES_LOST reads 0x%08h after a W1C in the cycle of the fall of lane %0d", value, lane));
+    loss_trial(lane, 0, 1, REG_LANES_LOST, lane_bit, same_cycle + 1, value);
+    if (value !== lane_bit)
+      fail($sformatf("LANES_LOST reads 0x%08h after a W1C in the cycle before the fall of lane %0d", value, lane));
+    note($sformatf("LANES_UP and LANES_LOST meet the access raised at offset %0d from the loss of lane %0d", same_cycle,
+                   lane));
+  endtask
+
+  // Functional mode again after a test that ends in test mode, with every
+  // reset applied before the clocks start.
+  task automatic leave_test_mode();
+    scan_en = 1'b0;
+    scan_clock_on = 0;
+    wait_ns(2.0 * scan_period_ns);
+    tx_on_scan_clk = 0;
+    skip_spacing = 0;
+    relock_allowed = 0;
+    test_mode = 1'b0;
+    rx_rst_n = 1'b0;
+    core_rst_n = 1'b0;
+    reg_rst_n = 1'b0;
+    wait_ns(1.0);
+    core_clock_on = 1;
+    reg_clock_on = 1;
+    rx_clocks_on = 1;
+  endtask
+
+  // RESETS AND THE LANE-LOSS RECORD
+  task automatic test_loss_resets();
+    logic [31:0] data;
+    logic [31:0] previous;
+    logic [31:0] clear;
+    int latency;
+    int frame;
+    int cycles;
+    int lock_falls_before;
+    bit acked;
+    bit done_seen;
+    realtime start;
+
+    watchdog_ns = 2.0e5;
+    setup_lanes(-100.0, 100.0, 4, -1);
+    power_up(100.0);
+    bring_up("loss resets bring-up");
+    wait_frames(1);
+    clear_loss_record("loss resets bring-up");
+
+    // Lane 11 lost and then disabled with lane 12, so that the rx reset
+    // finds one bit set earlier and one lane that is not enabled
+    inject_scram_jump[11] = 3;
+    wait_lanes_down(24'h800, 6 * frame_ns(), "lane 11 loss");
+    wait_aligned(8 * frame_ns(), "lane 11 up again");
+    reg_write(group_addr(1, GREG_LANE_ENABLE), 32'h1F, 1);
+    reg_write(group_addr(2, GREG_LANE_ENABLE), 32'h3E, 1);
+    wait_aligned(10 * frame_ns(), "lanes 11 and 12 disabled");
+    read_check(REG_LANES_LOST, 32'h800, "lanes 11 and 12 disabled");
+    reg_write(REG_ALIGN_STATUS, 32'h2);
+    read_check(REG_ALIGN_STATUS, 32'h1, "lanes 11 and 12 disabled");
+
+    // rx_rst_n alone
+    wait_mid_frame(30);
+    rx_reset_pulse(20.0, "rx_rst_n alone");
+    read_check(REG_LANES_LOST, 32'h00FF_EFFF, "first access after rx_rst_n", 1);
+    read_check(REG_ALIGN_STATUS, 32'h2, "after rx_rst_n", 1);
+    wait_aligned(10 * frame_ns(), "after rx_rst_n");
+    read_check(REG_LANES_LOST, 32'h00FF_EFFF, "aligned again after rx_rst_n");
+    read_check(REG_ALIGN_STATUS, 32'h3, "aligned again after rx_rst_n");
+    counter_check(0, CNT_LOCK, 0, "after rx_rst_n");
+    counter_check(11, CNT_LOCK, 1, "after rx_rst_n");
+
+    // reg_rst_n alone
+    reg_reset_pulse("reg_rst_n alone");
+    read_check(REG_LANES_LOST, 32'h00FF_EFFF, "first access after reg_rst_n", 1);
+    read_check(REG_ALIGN_STATUS, 32'h3, "after reg_rst_n", 1);
+
+    // reg_rst_n in each reg_clk cycle of a W1C write, which clears bit k in the k-th
+    latency = last_access_cycles;
+    previous = 32'h00FF_EFFF;
+    done_seen = 0;
+    for (int cycle = 0; cycle <= latency + 1; cycle++) begin
+      clear = 32'h1 << cycle;
+      start_write(REG_LANES_LOST, clear);
+      acked = 0;
+      for (int i = 0; i < cycle; i++) begin
+        @(negedge reg_clk);
+        acked |= cfg_ack;
+      end
+      reg_rst_n = 1'b0;
+      cfg_req = 1'b0;
+      for (int i = 0; i < 16; i++)
+        @(negedge reg_clk);
+      reg_rst_n = 1'b1;
+      reg_read(REG_LANES_LOST, data, 1);
+      note($sformatf("reg_rst_n in cycle %0d of a W1C write: %s", cycle, data == previous ? "dropped" : "done"));
+      if (data !== previous && data !== (previous & ~clear))
+        fail($sformatf("reg_rst_n in cycle %0d of a W1C write of 0x%08h: LANES_LOST 0x%08h, from 0x%08h", cycle, clear,
+                       data, previous));
+      if (data === previous && acked)
+        fail($sformatf("reg_rst_n in cycle %0d: an acknowledged W1C write was lost", cycle));
+      if (data === previous && done_seen)
+        fail($sformatf("reg_rst_n in cycle %0d: W1C write dropped although an earlier reset let it through", cycle));
+      if (data !== previous)
+        done_seen = 1;
+      previous = data;
+    end
+    if (!done_seen)
+      fail("no W1C write survived a reg_rst_n in its last cycles");
+    read_check(REG_ALIGN_STATUS, 32'h3, "after the W1C writes against reg_rst_n");
+
+    // core_rst_n alone, just after the sync words so that MF_LENGTH is
+    // written back before the lanes reach their next position 0. Lanes 11
+    // and 12 come up again without a fall. Every read after it returns 0.
+    wait_mid_frame(8);
+    core_reset_pulse(14.0, "core_rst_n alone");
+    read_check(REG_LANES_LOST, 32'h0, "first access after core_rst_n", 1);
+    configure_lanes();
+    start = $realtime;
+    while (!(aligned_q && rows - rows_at_align >= 4)) begin
+      read_check(REG_LANES_LOST, 32'h0, "after core_rst_n", 1);
+      reg_read(REG_ALIGN_STATUS, data, 1);
+      if (data[31:1] !== 0)
+        fail($sformatf("ALIGN_STATUS 0x%08h after core_rst_n", data));
+      if ($realtime - start > 10 * frame_ns()) begin
+        fail("not aligned within 10 meta-frames of core_rst_n");
+        break;
+      end
+    end
+    wait_aligned(frame_ns(), "after core_rst_n");
+    read_check(REG_LANES_LOST, 32'h0, "aligned after core_rst_n");
+    read_check(REG_ALIGN_STATUS, 32'h1, "aligned after core_rst_n");
+
+    // 1000-word meta-frames, written inside a meta-frame of every lane
+    wait_mid_frame(8);
+    frame = tx_frame[0];
+    for (int lane = 1; lane < LANES; lane++)
+      if (tx_frame[lane] > frame)
+        frame = tx_frame[lane];
+    frame++;
+    change_length(frame, 1000);
+    for (int g = 0; g < GROUPS; g++)
+      reg_write(group_addr(g, GREG_MF_LENGTH), 32'd1000, 1);
+    for (int lane = 0; lane < LANES; lane++)
+      if (tx_frame[lane] >= frame)
+        fail($sformatf("lane %0d started frame %0d before every MF_LENGTH write was done", lane, frame));
+    wait_position(frame, 24);
+    read_check(REG_LANES_UP, 32'h00FF_FFFF, "1000-word meta-frames");
+    read_check(REG_LANES_LOST, 32'h0, "1000-word meta-frames");
+    read_check(REG_ALIGN_STATUS, 32'h1, "1000-word meta-frames");
+
+    // core_rst_n at 1000 words, catching a W1C write, with MF_LENGTH written
+    // back before the next position 0
+    wait_mid_frame(8);
+    lock_falls_before = 0;
+    for (int lane = 0; lane < LANES; lane++)
+      lock_falls_before += lock_falls[lane];
+    start_write(REG_LANES_LOST, 32'hFFFF_FFFF);
+    core_reset_pulse(14.0, "core_rst_n during a W1C write");
+    cycles = 0;
+    while (!cfg_ack && cycles < 60) begin
+      @(negedge reg_clk);
+      cycles++;
+    end
+    if (!cfg_ack)
+      fail("the W1C write caught by core_rst_n was never acknowledged");
+    cfg_req = 1'b0;
+    while (cfg_ack)
+      @(negedge reg_clk);
+    configure_lanes();
+    read_check(REG_LANES_LOST, 32'h0, "after core_rst_n with MF_LENGTH written back", 1);
+    wait_aligned(6 * frame_ns(), "after core_rst_n with MF_LENGTH written back");
+    wait_frames(1);
+    for (int lane = 0; lane < LANES; lane++)
+      lock_falls_before -= lock_falls[lane];
+    if (lock_falls_before != 0)
+      fail("serdes_lock fell after core_rst_n with MF_LENGTH written back");
+    read_check(REG_LANES_UP, 32'h00FF_FFFF, "after core_rst_n with MF_LENGTH written back");
+    read_check(REG_LANES_LOST, 32'h0, "after core_rst_n with MF_LENGTH written back");
+    read_check(REG_ALIGN_STATUS, 32'h1, "after core_rst_n with MF_LENGTH written back");
+    counter_check(0, CNT_SYNC, 0, "after core_rst_n with MF_LENGTH written back");
+    counter_check(23, CNT_SCRAM, 0, "after core_rst_n with MF_LENGTH written back");
+
+    // core_rst_n at 1000 words without the write-back. The lanes take 2048
+    // at their next position 0 and lose lock on the third scrambler state
+    // mismatch, which records every lane. Their words are not known until then.
+    wait_mid_frame(8);
+    core_reset_pulse(14.0, "core_rst_n without MF_LENGTH written back");
+    read_check(REG_LANES_LOST, 32'h0, "first access after core_rst_n without MF_LENGTH written back", 1);
+    words_unchecked = 1;
+    for (int lane = 0; lane < LANES; lane++)
+      lane_lost[lane] = 1;
+    start = $realtime;
+    do begin
+      reg_read(REG_LANES_LOST, data, 1);
+      if ($realtime - start > 4000.0 * 67.0 * rx_period_ns / 32.0 * 3.0) begin
+        fail($sformatf("LANES_LOST 0x%08h long after core_rst_n returned MF_LENGTH to 2048", data));
+        break;
+      end
+    end while (data != 32'h00FF_FFFF);
+    note($sformatf("every lane recorded %0.1f ns after core_rst_n left MF_LENGTH at 2048", $realtime - start));
+    read_check(REG_LANES_UP, 32'h0, "lanes at 2048 words with 1000-word meta-frames");
+    read_check(REG_ALIGN_STATUS, {30'h0, align_lost_seen, 1'b0}, "lanes at 2048 words with 1000-word meta-frames");
+
+    // Test mode with a shift of random data, then all three resets with
+    // rx_rst_n asserted before core_rst_n is released
+    rx_clocks_on = 0;
+    wait_ns(5.0);
+    enter_test_mode();
+    relock_allowed = 1;
+    words_unchecked = 0;
+    handshake_unchecked = 1;
+    scan_en = 1'b1;
+    for (int cycle = 0; cycle < 520; cycle++) begin
+      @(negedge scan_clk);
+      scan_data = {$urandom, $urandom};
+    end
+    @(negedge scan_clk);
+    scan_en = 1'b0;
+    scan_data = '0;
+    scan_clock_on = 0;
+    wait_ns(2.0 * scan_period_ns);
+    test_mode = 1'b0;
+    rx_rst_n = 1'b0;
+    core_rst_n = 1'b0;
+    reg_rst_n = 1'b0;
+    relock_allowed = 0;
+    wait_ns(1.0);
+    core_clock_on = 1;
+    reg_clock_on = 1;
+    rx_clocks_on = 1;
+    power_up(100.0);
+    handshake_unchecked = 0;
+    read_check(REG_LANES_LOST, 32'h0, "first access after the resets that follow test mode", 1);
+    read_check(REG_ALIGN_STATUS, 32'h0, "after the resets that follow test mode", 1);
+    frame = tx_frame[0];
+    for (int lane = 1; lane < LANES; lane++)
+      if (tx_frame[lane] > frame)
+        frame = tx_frame[lane];
+    change_length(frame + 1, 128);
+    configure_lanes();
+    rx_rst_n = 1'b1;
+    wait_aligned(12 * frame_ns() + 3000.0, "after test mode and all three resets");
+    read_check(REG_LANES_LOST, 32'h0, "aligned after test mode and all three resets");
+    read_check(REG_ALIGN_STATUS, {30'h0, align_lost_seen, 1'b1}, "aligned after test mode and all three resets");
+  endtask
+
+  // STOPPED LANE CLOCK
+  // A lane whose rx_clk stops keeps its lock state, so only the aligner sees it
+  task automatic test_loss_clock_stop();
+    logic [31:0] data;
+    int falls;
+
+    setup_lanes(-100.0, 100.0, 4, -1);
+    power_up(100.0);
+    bring_up("clock stop bring-up");
+    wait_frames(1);
+    clear_loss_record("before the clock stop");
+    reg_write(REG_ALIGN_ERRORS, 32'h0);
+    read_check(REG_ALIGN_STATUS, 32'h1, "before the clock stop");
+
+    falls = align_falls;
+    lane_clock_held[5] = 1;
+    wait_frames(3);
+    if (align_falls == falls)
+      fail("egress_aligned did not fall with the rx_clk of lane 5 stopped");
+    if (!serdes_lock[5])
+      fail("serdes_lock[5] fell with its rx_clk stopped");
+    read_check(REG_LANES_UP, 32'h00FF_FFFF, "rx_clk of lane 5 stopped");
+    read_check(REG_LANES_LOST, 32'h0, "rx_clk of lane 5 stopped");
+    read_check(REG_ALIGN_STATUS, 32'h2, "rx_clk of lane 5 stopped");
+    reg_read(REG_ALIGN_ERRORS, data);
+    if (data == 0 || data > 32'hFFFF)
+      fail($sformatf("ALIGN_ERRORS 0x%08h with the rx_clk of lane 5 stopped", data));
+    read_check(group_addr(0, GREG_STATUS), 32'h0000_3F3F, "rx_clk of lane 5 stopped");
+    counter_check(5, CNT_LOCK, 0, "rx_clk of lane 5 stopped");
+    note($sformatf("ALIGN_ERRORS %0d with the rx_clk of lane 5 stopped", data));
+  endtask
+
   // RUNS OUTSIDE SIGN-OFF
   // Neither is a sign-off run, and both are run by hand
   // (make bench BENCH_RUNS=NAME).
@@ -2514,7 +3102,21 @@
     case (test_name)
       "workload_plus100": test_workload(100.0);
       "workload_minus100": test_workload(-100.0);
-      "registers": test_registers();
+      // The register run also takes the lane-loss record of release 1.2,
+      // since the bench allows twelve runs. The tests before each of them
+      // end in test mode.
+      "registers": begin
+        fork
+          #0.5 watchdog_ns = 6.0e6;
+        join_none
+        test_registers();
+        leave_test_mode();
+        test_lane_loss();
+        leave_test_mode();
+        test_loss_resets();
+        leave_test_mode();
+        test_loss_clock_stop();
+      end
       "bit_order": test_bit_order();
       "errors": test_errors();
       "review": test_review();
@@ -2524,6 +3126,9 @@
       "mf_length": test_mf_length();
       "overflow": test_overflow();
       "test_mode": test_test_mode();
+      "lane_loss": test_lane_loss();
+      "loss_resets": test_loss_resets();
+      "loss_clock_stop": test_loss_clock_stop();
       "saturation": test_saturation();
       "length_while_stopped": test_length_while_stopped();
       default: fail($sformatf("unknown test %s", test_name));
