--- a/rtl/mct_egress.sv
+++ b/rtl/mct_egress.sv
@@ -61,7 +61,8 @@
   } place_t;
 
   localparam int JOBS = 4;
-  localparam int STATUS_PAD = OUT_WIDTH - SNAPSHOT_WIDTH - 5;
+  localparam int WRAPS_WIDTH = 8;
+  localparam int STATUS_PAD = OUT_WIDTH - WRAPS_WIDTH - SNAPSHOT_WIDTH - 5;
 
   state_t                       state;
   job_t                         jobs [JOBS];
@@ -109,6 +110,7 @@
   logic [GROUPS-1:0]            wrap_group;
   logic [LANES-1:0]             lane_active;
   logic                         sticky_wrap;
+  logic [WRAPS_WIDTH-1:0]       wraps;
   logic                         retire;
 
   logic [OUT_WIDTH:0]           buffer_data;
@@ -315,12 +317,25 @@
     end
   end
 
+  // Count the groups that leave with their wrap bit, saturating at 255
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      wraps <= '0;
+    end else if (retire) begin
+      if (wrap_group[tag] & ~(&wraps)) begin
+        wraps <= wraps + 1'b1;
+      end
+    end else if (send_status & job.clear) begin
+      wraps <= '0;
+    end
+  end
+
   // Build header and status beats
   always_comb begin
     buffer_valid = send_status | send_header | beat_push;
     buffer_data = '0;
     if (send_status) begin
-      buffer_data = {1'b1, STATUS_PAD'(0), job.snapshot, sticky_wrap, TYPE_STATUS};
+      buffer_data = {1'b1, STATUS_PAD'(0), wraps, job.snapshot, sticky_wrap, TYPE_STATUS};
     end else if (send_header) begin
       buffer_data[OUT_WIDTH] = 1'b0;
       buffer_data[3:0] = TYPE_RESULT;
