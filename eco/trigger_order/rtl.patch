Release 1.10 event builder, on release 1.8's: a head with the crossing of another lane's stepped
head is stepped too, so that lanes that are only skewed are judged alike after a step back; rule 4
takes the trigger order from the heads' event numbers when the next slots do not show it.
--- a/rtl/event_builder.sv
+++ b/rtl/event_builder.sv
@@ -109,6 +109,7 @@
   logic [3:0]                  ahead;
   logic [3:0]                  corrupted;
   logic [3:0][3:0][11:0]       distance_pair;
+  logic [3:0][3:0][3:0]        event_step;
   logic [3:0]                  snap_stepped;
   logic [3:0]                  snap_unconfirmed;
   logic [3:0]                  snap_known;
@@ -116,8 +117,11 @@
   logic [3:0][11:0]            order_crossing;
   logic [3:0][11:0]            distance_order;
   logic [3:0][11:0]            distance_next_order;
+  logic [3:0]                  own_step;
+  logic [3:0]                  shared_step;
   logic [3:0]                  stepped;
   logic [3:0][3:0]             snap_next_is;
+  logic [3:0][3:0]             snap_event_after;
   logic [3:0]                  snap_next_seen;
 
   // Counting on from the window, a head in the first half of the crossing numbers lies ahead of
@@ -127,7 +131,8 @@
   // later one since the lane was last absent, unless the completed slot behind it on its lane
   // lies after that delivered crossing: a lane delivers its fragments in trigger order. Until
   // that slot is completed the step is unconfirmed, and the lane is waited for while another head
-  // lies inside the window.
+  // lies inside the window. A head with the crossing of another lane's stepped head is stepped
+  // too, so that skewed lanes are judged alike whether or not their next slot has arrived.
   always_comb begin
     for (int l = 0; l < 4; l++) begin
       distance_last[l] = head_crossing[l] - last_crossing - 12'd1;
@@ -137,12 +142,22 @@
       corrupted[l] = ahead[l] && next_valid[l] && distance_next[l] < distance_last[l];
       distance_order[l] = head_crossing[l] - order_crossing[l] - 12'd1;
       distance_next_order[l] = next_crossing[l] - order_crossing[l] - 12'd1;
-      stepped[l] = behind[l] && order_valid[l] && distance_order[l][11]
-                   && !(next_valid[l] && !distance_next_order[l][11]);
+      own_step[l] = head_valid[l] && lane_enable[l] && behind[l] && order_valid[l]
+                    && distance_order[l][11] && !(next_valid[l] && !distance_next_order[l][11]);
       for (int k = 0; k < 4; k++) begin
         distance_pair[l][k] = head_crossing[k] - head_crossing[l];
+        event_step[l][k] = head_event[k] - head_event[l];
       end
     end
+    for (int l = 0; l < 4; l++) begin
+      shared_step[l] = 1'b0;
+      for (int k = 0; k < 4; k++) begin
+        if (k != l && own_step[k] && distance_pair[l][k] == 12'd0) begin
+          shared_step[l] = 1'b1;
+        end
+      end
+      stepped[l] = own_step[l] || (head_valid[l] && lane_enable[l] && shared_step[l]);
+    end
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -160,6 +175,7 @@
       snap_unconfirmed <= '0;
       snap_known <= '0;
       snap_next_is <= '0;
+      snap_event_after <= '0;
       snap_next_seen <= '0;
     end else begin
       snap_has <= head_valid & lane_enable;
@@ -169,8 +185,8 @@
         snap_inside[l] <= head_valid[l] && lane_enable[l] && distance_last[l] < 12'(SLOTS);
         snap_behind[l] <= head_valid[l] && lane_enable[l] && behind[l];
         snap_corrupted[l] <= head_valid[l] && lane_enable[l] && corrupted[l];
-        snap_stepped[l] <= head_valid[l] && lane_enable[l] && stepped[l];
-        snap_unconfirmed[l] <= head_valid[l] && lane_enable[l] && stepped[l] && !next_valid[l];
+        snap_stepped[l] <= stepped[l];
+        snap_unconfirmed[l] <= own_step[l] && !next_valid[l];
         snap_known[l] <= order_valid[l];
         snap_offset[l] <= distance_last[l][OFFSET_BITS-1:0];
         snap_chosen[l] <= head_crossing[l] == chosen_crossing;
@@ -178,6 +194,7 @@
         for (int k = 0; k < 4; k++) begin
           snap_holds[l][k] <= distance_pair[l][k] < 12'(SLOTS);
           snap_next_is[l][k] <= next_valid[l] && next_crossing[l] == head_crossing[k];
+          snap_event_after[l][k] <= event_step[l][k] != 4'd0 && !event_step[l][k][3];
         end
       end
     end
@@ -234,11 +251,14 @@
 
   // After a reset or a restart, the head whose window holds the most others. A head whose crossing
   // another lane shows in its next slot, behind a different head, comes after that lane's head in
-  // trigger order: it is neither chosen nor dropped, and is judged again after the event. When
-  // that leaves no head, as when two lanes show each other's head, no head is set aside.
+  // trigger order: it is neither chosen nor dropped, and is judged again after the event. When the
+  // next slots show no such order, are missing at the end of the wait or would set every head
+  // aside, the heads' event numbers give the order instead (1 to 7 triggers later).
   logic [3:0][1:0] held;
   logic [3:0][3:0] same;
   logic [3:0]      later_any;
+  logic [3:0]      later_event;
+  logic            order_shown;
   logic [3:0]      later_head;
   logic [3:0]      candidate;
   logic [3:0]      best;
@@ -255,18 +275,29 @@
     end
     for (int k = 0; k < 4; k++) begin
       later_any[k] = 1'b0;
+      later_event[k] = 1'b0;
       for (int l = 0; l < 4; l++) begin
         if (l != k && snap_has[l] && snap_has[k] && !same[l][k]) begin
           if (snap_next_is[l][k]) begin
             later_any[k] = 1'b1;
           end
+          if (snap_event_after[l][k]) begin
+            later_event[k] = 1'b1;
+          end
           if (!snap_next_seen[l]) begin
             order_pending = 1'b1;
           end
         end
       end
     end
-    later_head = (snap_has & ~later_any) != 4'd0 ? later_any : 4'd0;
+    order_shown = !order_pending && later_any != 4'd0 && (snap_has & ~later_any) != 4'd0;
+    if (order_shown) begin
+      later_head = later_any;
+    end else if ((snap_has & ~later_event) != 4'd0) begin
+      later_head = later_event;
+    end else begin
+      later_head = 4'd0;
+    end
     candidate = snap_has & ~later_head;
     for (int l = 0; l < 4; l++) begin
       held[l] = 2'd0;
