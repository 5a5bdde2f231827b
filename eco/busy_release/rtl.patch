diff --git a/rtl/busy_monitor.sv b/rtl/busy_monitor.sv
index 5f22bd6..bf588ce 100644
--- a/rtl/busy_monitor.sv
+++ b/rtl/busy_monitor.sv
@@ -6,23 +6,38 @@ module busy_monitor (
   input  logic [3:0][9:0] occupancy,
   input  logic [3:0][5:0] slot_count,
   input  logic [8:0]      busy_limit,
+  input  logic [8:0]      busy_release,
   input  logic [5:0]      slot_busy_limit,
   output logic            busy
 );
 
+  logic [3:0] over;
+  logic [3:0] over_next;
   logic [3:0] lane_busy;
 
+  // The flag's next value feeds busy, so that with the release at or above the limit busy is
+  // the plain occupancy compare of release 1.0, cycle for cycle.
   always_comb begin
     for (int l = 0; l < 4; l++) begin
-      lane_busy[l] = lane_enable[l]
-                     && (ht_mode[l] || occupancy[l] > {1'b0, busy_limit} || slot_count[l] > slot_busy_limit);
+      if (!lane_enable[l]) begin
+        over_next[l] = 1'b0;
+      end else if (occupancy[l] > {1'b0, busy_limit}) begin
+        over_next[l] = 1'b1;
+      end else if (occupancy[l] <= {1'b0, busy_release}) begin
+        over_next[l] = 1'b0;
+      end else begin
+        over_next[l] = over[l];
+      end
+      lane_busy[l] = lane_enable[l] && (ht_mode[l] || over_next[l] || slot_count[l] > slot_busy_limit);
     end
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      over <= 4'h0;
       busy <= 1'b0;
     end else begin
+      over <= over_next;
       busy <= lane_busy != 4'd0;
     end
   end
diff --git a/rtl/config_regs.sv b/rtl/config_regs.sv
index 3b3a42d..e11b79d 100644
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -27,6 +27,7 @@ module config_regs #(
   output logic [3:0][7:0] link_number,
   output logic [8:0]      ht_limit,
   output logic [8:0]      busy_limit,
+  output logic [8:0]      busy_release,
   output logic [5:0]      slot_busy_limit,
   output logic [19:0]     timeout
 );
@@ -43,6 +44,7 @@ module config_regs #(
   localparam logic [7:0] ADDRESS_STATUS = 8'h09;
   localparam logic [7:0] ADDRESS_EVENT_COUNT = 8'h0A;
   localparam logic [7:0] ADDRESS_DROP_COUNT = 8'h0B;
+  localparam logic [7:0] ADDRESS_BUSY_RELEASE = 8'h0C;
   localparam logic [5:0] ADDRESS_FRAGMENT_COUNT = 6'b000100;
   localparam logic [5:0] ADDRESS_ERROR_COUNT = 6'b000101;
 
@@ -68,6 +70,7 @@ module config_regs #(
       link_number <= 32'h03020100;
       ht_limit <= 9'd410;
       busy_limit <= 9'd384;
+      busy_release <= 9'd511;
       slot_busy_limit <= SLOT_BUSY_RESET;
       timeout <= 20'd4096;
     end else if (write) begin
@@ -78,6 +81,7 @@ module config_regs #(
         ADDRESS_LINK_NUMBER: link_number <= access_data;
         ADDRESS_HT_LIMIT: ht_limit <= access_data[8:0];
         ADDRESS_BUSY_LIMIT: busy_limit <= access_data[8:0];
+        ADDRESS_BUSY_RELEASE: busy_release <= access_data[8:0];
         ADDRESS_SLOT_BUSY_LIMIT: slot_busy_limit <= access_data[5:0];
         ADDRESS_TIMEOUT: timeout <= access_data[19:0];
         default: ;
@@ -133,6 +137,7 @@ module config_regs #(
       ADDRESS_STATUS: access_read_data[12:0] = {busy, lane_absent, ht_mode, aligned};
       ADDRESS_EVENT_COUNT: access_read_data[23:0] = event_count;
       ADDRESS_DROP_COUNT: access_read_data[15:0] = drop_count;
+      ADDRESS_BUSY_RELEASE: access_read_data[8:0] = busy_release;
       default: begin
         if (access_addr[7:2] == ADDRESS_FRAGMENT_COUNT) begin
           access_read_data[15:0] = fragment_count[lane];
diff --git a/rtl/ilama_evb.sv b/rtl/ilama_evb.sv
index 4ca9939..93ced82 100644
--- a/rtl/ilama_evb.sv
+++ b/rtl/ilama_evb.sv
@@ -80,6 +80,7 @@ module ilama_evb #(
   logic [3:0][7:0]   link_number;
   logic [8:0]        ht_limit;
   logic [8:0]        busy_limit;
+  logic [8:0]        busy_release;
   logic [5:0]        slot_busy_limit;
   logic [19:0]       timeout;
 
@@ -344,6 +345,7 @@ module ilama_evb #(
     .occupancy       (occupancy),
     .slot_count      (slot_count),
     .busy_limit      (busy_limit),
+    .busy_release    (busy_release),
     .slot_busy_limit (slot_busy_limit),
     .busy            (busy)
   );
@@ -417,6 +419,7 @@ module ilama_evb #(
     .link_number      (link_number),
     .ht_limit         (ht_limit),
     .busy_limit       (busy_limit),
+    .busy_release     (busy_release),
     .slot_busy_limit  (slot_busy_limit),
     .timeout          (timeout)
   );
