Release 1.6 RTL, on release 1.4's: the event builder keeps each lane's order, the crossing of
the last fragment the lane delivered, and takes a head behind the window at or behind that order
for the start of a new sequence after the crossing numbers stepped back, not for a late fragment
(Interface, Event building, rule 3).
--- a/rtl/event_builder.sv
+++ b/rtl/event_builder.sv
@@ -109,10 +109,22 @@
   logic [3:0]                  ahead;
   logic [3:0]                  corrupted;
   logic [3:0][3:0][11:0]       distance_pair;
+  logic [3:0]                  snap_stepped;
+  logic [3:0]                  snap_unconfirmed;
+  logic [3:0]                  snap_known;
+  logic [3:0]                  order_valid;
+  logic [3:0][11:0]            order_crossing;
+  logic [3:0][11:0]            distance_order;
+  logic [3:0][11:0]            distance_next_order;
+  logic [3:0]                  stepped;
 
   // Counting on from the window, a head in the first half of the crossing numbers lies ahead of
   // it and one in the second half behind it. A head ahead of the window is corrupted when the
-  // completed slot behind it on its lane comes first.
+  // completed slot behind it on its lane comes first. A head behind the window starts a new
+  // sequence (the numbers stepped back) when its lane has already delivered this crossing or a
+  // later one since the lane was last absent, unless the completed slot behind it on its lane
+  // lies after that delivered crossing: a lane delivers its fragments in trigger order. Until
+  // that slot is completed the step is unconfirmed, and the lane is waited for.
   always_comb begin
     for (int l = 0; l < 4; l++) begin
       distance_last[l] = head_crossing[l] - last_crossing - 12'd1;
@@ -120,6 +132,10 @@
       behind[l] = distance_last[l][11];
       ahead[l] = distance_last[l] >= 12'(SLOTS) && !behind[l];
       corrupted[l] = ahead[l] && next_valid[l] && distance_next[l] < distance_last[l];
+      distance_order[l] = head_crossing[l] - order_crossing[l] - 12'd1;
+      distance_next_order[l] = next_crossing[l] - order_crossing[l] - 12'd1;
+      stepped[l] = behind[l] && order_valid[l] && distance_order[l][11]
+                   && !(next_valid[l] && !distance_next_order[l][11]);
       for (int k = 0; k < 4; k++) begin
         distance_pair[l][k] = head_crossing[k] - head_crossing[l];
       end
@@ -137,6 +153,9 @@
       snap_full <= '0;
       snap_chosen <= '0;
       snap_holds <= '0;
+      snap_stepped <= '0;
+      snap_unconfirmed <= '0;
+      snap_known <= '0;
     end else begin
       snap_has <= head_valid & lane_enable;
       snap_discard <= head_valid & ~lane_enable;
@@ -145,6 +164,9 @@
         snap_inside[l] <= head_valid[l] && lane_enable[l] && distance_last[l] < 12'(SLOTS);
         snap_behind[l] <= head_valid[l] && lane_enable[l] && behind[l];
         snap_corrupted[l] <= head_valid[l] && lane_enable[l] && corrupted[l];
+        snap_stepped[l] <= head_valid[l] && lane_enable[l] && stepped[l];
+        snap_unconfirmed[l] <= head_valid[l] && lane_enable[l] && stepped[l] && !next_valid[l];
+        snap_known[l] <= order_valid[l];
         snap_offset[l] <= distance_last[l][OFFSET_BITS-1:0];
         snap_chosen[l] <= head_crossing[l] == chosen_crossing;
         for (int k = 0; k < 4; k++) begin
@@ -163,17 +185,23 @@
   logic       stale_drop;
   logic       any_inside;
   logic       any_ahead;
+  logic       any_stepped;
+  logic [3:0] late_heads;
   logic [3:0] stale;
 
   assign any_head = snap_has != 4'd0;
-  assign present_missing = lane_enable & ~absent & ~snap_has;
+  assign present_missing = lane_enable & ~absent & ~(snap_has & ~snap_unconfirmed);
   assign wait_over = any_head && (present_missing == 4'd0 || timed_out || snap_full != 4'd0);
-  // Heads behind the window are late fragments while another head is inside or ahead of it, or a
-  // present lane still waits. With every head behind and every present lane showing one, the
-  // numbers stepped back, and the choice starts again.
+  // Heads behind the window that start no new sequence are late fragments while another head is
+  // inside or ahead of it or a present lane still waits, and, of lanes that delivered since they
+  // were last absent, also while another lane's head starts a new sequence. With no head inside
+  // the window otherwise, the choice starts again.
   assign any_inside = (snap_has & snap_inside) != 4'd0;
   assign any_ahead = (snap_has & ~snap_inside & ~snap_behind) != 4'd0;
-  assign stale = snap_corrupted | (any_inside || any_ahead || present_missing != 4'd0 ? snap_behind : 4'd0);
+  assign any_stepped = snap_stepped != 4'd0;
+  assign late_heads = snap_behind & ~snap_stepped;
+  assign stale = snap_corrupted | (any_inside || any_ahead || present_missing != 4'd0 ? late_heads
+                                   : any_stepped ? late_heads & snap_known : 4'd0);
   assign stale_drop = started && stale != 4'd0;
   assign restart = started && !stale_drop && !any_inside;
   assign choose_first = !started || restart;
@@ -368,6 +396,38 @@
 
   assign lane_absent = absent;
 
+  // the crossing of the last fragment that each lane delivered, sent in an event or dropped as a
+  // late fragment; forgotten while the lane is absent or disabled, and when a crossing at or
+  // behind it is sent without the lane, which the lane passed after the numbers stepped back
+  logic [3:0]       order_record;
+  logic [3:0]       order_passed;
+  logic [3:0][11:0] distance_sent;
+
+  assign order_record = lane_done | (stale_drop ? drop & late_heads : 4'd0);
+
+  always_comb begin
+    for (int l = 0; l < 4; l++) begin
+      distance_sent[l] = chosen_crossing - order_crossing[l] - 12'd1;
+      order_passed[l] = event_done && !take[l] && distance_sent[l][11];
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      order_valid <= '0;
+      order_crossing <= '0;
+    end else begin
+      for (int l = 0; l < 4; l++) begin
+        if (!lane_enable[l] || absent[l] || order_passed[l]) begin
+          order_valid[l] <= 1'b0;
+        end else if (order_record[l]) begin
+          order_valid[l] <= 1'b1;
+          order_crossing[l] <= head_crossing[l];
+        end
+      end
+    end
+  end
+
   // timeout, counted while a head waits outside an event
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -705,6 +765,7 @@
   first_element_fetched : assert property (@(posedge clk) !(phase == PHASE_SEND && word == WORD_BLOCK && take[lane]
                                            && head_count[lane] != 10'd0) || (prefetched[lane] && head_valid[lane]));
   drops_only_heads : assert property (@(posedge clk) (drop & ~snap_has) == 4'd0);
+  stepped_heads_kept : assert property (@(posedge clk) !stale_drop || (drop & snap_stepped) == 4'd0);
   absent_only_late : assert property (@(posedge clk) (absent & ~late) == 4'd0);
   lane_select_agrees : assert property (@(posedge clk) phase != PHASE_SEND
                                         || (word != WORD_BLOCK && word != WORD_ELEMENT) || lane_bit == 4'd1 << lane);
