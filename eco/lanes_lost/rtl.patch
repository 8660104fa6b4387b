diff -ru a/rtl/top/egress_mux.sv b/rtl/top/egress_mux.sv
--- a/rtl/top/egress_mux.sv
+++ b/rtl/top/egress_mux.sv
@@ -14,7 +14,8 @@
   output logic [SLOTS*WORD_W-1:0]      egress_data,
   output logic [SLOTS-1:0]             egress_ctrl,
   output logic [SLOTS-1:0]             egress_mask,
-  output logic                         egress_aligned
+  output logic                         egress_aligned,
+  output logic                         aligned_next    // input of egress_aligned out of reset
 );
 
   // ROW TIMING
@@ -59,11 +60,13 @@
   // the data, so the two fall together when a core reset cuts a row.
   // egress_aligned falls only once the last row started while aligned has
   // left, so that no valid phase is seen with it low.
+  assign aligned_next = aligned | start | (|started);
+
   always_ff @(posedge clk) begin
     if (reset)
       egress_aligned <= 1'b0;
     else
-      egress_aligned <= aligned | start | (|started);
+      egress_aligned <= aligned_next;
   end
 
   always_ff @(posedge clk) begin
diff -ru a/rtl/top/ilkn_rx.sv b/rtl/top/ilkn_rx.sv
--- a/rtl/top/ilkn_rx.sv
+++ b/rtl/top/ilkn_rx.sv
@@ -297,6 +297,8 @@
   );
 
   // EGRESS
+  logic egress_aligned_next;
+
   egress_mux u_egress (
     .clk            (core_clock),
     .reset          (core_reset),
@@ -309,7 +311,8 @@
     .egress_data    (egress_data),
     .egress_ctrl    (egress_ctrl),
     .egress_mask    (egress_mask),
-    .egress_aligned (egress_aligned)
+    .egress_aligned (egress_aligned),
+    .aligned_next   (egress_aligned_next)
   );
 
   // REGISTERS
@@ -344,18 +347,21 @@
   );
 
   top_registers u_top_registers (
-    .clk           (core_clock),
-    .reset         (core_reset),
-    .access        (top_access),
-    .write         (top_write),
-    .address       (top_address),
-    .write_data    (top_write_data),
-    .read_data     (top_read_data),
-    .aligned       (egress_aligned),
-    .lanes_up      (lanes_up),
-    .lanes_enabled (enable_mask),
-    .error_event   (error_event),
-    .aligned_event (aligned_event)
+    .clk                (core_clock),
+    .reset              (core_reset),
+    .access             (top_access),
+    .write              (top_write),
+    .address            (top_address),
+    .write_data         (top_write_data),
+    .read_data          (top_read_data),
+    .aligned            (egress_aligned),
+    .lanes_up           (lanes_up),
+    .lanes_enabled      (enable_mask),
+    .lanes_up_next      (lane_up),
+    .lanes_enabled_next (lane_enable),
+    .aligned_next       (egress_aligned_next),
+    .error_event        (error_event),
+    .aligned_event      (aligned_event)
   );
 
 endmodule
diff -ru a/rtl/top/top_registers.sv b/rtl/top/top_registers.sv
--- a/rtl/top/top_registers.sv
+++ b/rtl/top/top_registers.sv
@@ -1,4 +1,4 @@
-// Top register block: identity, alignment status and alignment counters.
+// Top register block: identity, alignment status, alignment counters and the loss record.
 module top_registers
   import ilkn_pkg::*;
 (
@@ -13,6 +13,9 @@
   input  logic             aligned,
   input  logic [LANES-1:0] lanes_up,
   input  logic [LANES-1:0] lanes_enabled,
+  input  logic [LANES-1:0] lanes_up_next,       // inputs of the LANES_UP flops
+  input  logic [LANES-1:0] lanes_enabled_next,  // inputs of the LANES_ENABLED flops
+  input  logic             aligned_next,        // input of the egress_aligned flop
   input  logic             error_event,
   input  logic             aligned_event
 );
@@ -26,11 +29,16 @@
   localparam logic [7:0] ADDR_ALIGN_ERRORS = 8'h04;
   localparam logic [7:0] ADDR_ALIGN_COUNT = 8'h05;
   localparam logic [7:0] ADDR_SCRATCH = 8'h06;
+  localparam logic [7:0] ADDR_LANES_LOST = 8'h07;
 
   logic [15:0] align_errors;
   logic [15:0] align_count;
   logic [31:0] scratch;
   logic        write_access;
+  logic [LANES-1:0] lanes_lost;
+  logic [LANES-1:0] lanes_fall;
+  logic             align_lost;
+  logic             align_fall;
 
   assign write_access = access & write;
 
@@ -61,16 +69,42 @@
       scratch <= write_data;
   end
 
+  // LOSS RECORD
+  // A fall is taken from the inputs of the watched flops, so that the record
+  // is set at the same edge as LANES_UP or egress_aligned falls. The clear
+  // acts first, and the reset takes precedence over both.
+  assign lanes_fall = lanes_up & ~lanes_up_next & lanes_enabled_next;
+  assign align_fall = aligned & ~aligned_next;
+
+  always_ff @(posedge clk) begin
+    if (reset)
+      lanes_lost <= '0;
+    else if (write_access && address == ADDR_LANES_LOST)
+      lanes_lost <= (lanes_lost & ~write_data[LANES-1:0]) | lanes_fall;
+    else
+      lanes_lost <= lanes_lost | lanes_fall;
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset)
+      align_lost <= 1'b0;
+    else if (write_access && address == ADDR_ALIGN_STATUS)
+      align_lost <= (align_lost & ~write_data[1]) | align_fall;
+    else
+      align_lost <= align_lost | align_fall;
+  end
+
   // READ
   always_comb begin
     case (address)
       ADDR_ID:            read_data = ID_VALUE;
-      ADDR_ALIGN_STATUS:  read_data = {31'd0, aligned};
+      ADDR_ALIGN_STATUS:  read_data = {30'd0, align_lost, aligned};
       ADDR_LANES_UP:      read_data = 32'(lanes_up);
       ADDR_LANES_ENABLED: read_data = 32'(lanes_enabled);
       ADDR_ALIGN_ERRORS:  read_data = {16'd0, align_errors};
       ADDR_ALIGN_COUNT:   read_data = {16'd0, align_count};
       ADDR_SCRATCH:       read_data = scratch;
+      ADDR_LANES_LOST:    read_data = 32'(lanes_lost);
       default:            read_data = '0;
     endcase
   end
