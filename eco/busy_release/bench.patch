Release 1.1 testbench: the runs hysteresis, legacy, flagevents and ringrelease, release 1.0's RTL
(release10_ilama_evb, written into the build copy by make eco-source) beside dut for the legacy
run, and case files read from build/ilama_evb_busy_release/src/tests/cases, or from +cases=DIR.

One expectation of the release 1.0 runs changes, and only this one: in the ring run, address
8'h0C is BUSY_RELEASE in release 1.1, so after its write of all ones it reads 511 (32'h1FF) where
release 1.0 read 0. The release 1.0 case files are unchanged.

diff --git a/tb/ilama_evb_tb.sv b/tb/ilama_evb_tb.sv
index b70e74c..455825a 100644
--- a/tb/ilama_evb_tb.sv
+++ b/tb/ilama_evb_tb.sv
@@ -29,6 +29,15 @@ module ilama_evb_tb;
   localparam int ACT_GO = 4;
   localparam int ACT_BUSY = 5;
   localparam int ACT_RESET = 6;
+  localparam int ACT_BUSY_EXPECT = 7;
+  localparam int ACT_SETTLE = 8;
+  localparam int ACT_WAIT_LANES = 9;
+  localparam int ACT_PULSE = 10;
+  localparam int ACT_QUEUE_WRITE = 11;
+  localparam int ACT_QUEUE_READ = 12;
+  localparam int ACT_QUEUE_FOREIGN = 13;
+  localparam int ACT_COLLECT = 14;
+  localparam int ACT_RISES = 15;
 
   // case parameters
   localparam int P_BUSY = 1;
@@ -48,11 +57,14 @@ module ilama_evb_tb;
 
   localparam int BUSY_NEVER = 0;
   localparam int BUSY_LIMITS = 2;
+  localparam int BUSY_MODEL = 3;
+  localparam int BUSY_REFERENCE = 4;
 
   localparam int READY_HIGH = 0;
   localparam int READY_TOGGLE = 1;
   localparam int READY_RANDOM = 2;
   localparam int READY_LOW = 3;
+  localparam int READY_BUSY = 4;
 
   localparam int SYNC_RESET = 1;
   localparam int SYNC_PAUSE = 20;
@@ -72,6 +84,7 @@ module ilama_evb_tb;
   localparam logic [7:0] REG_STATUS = 8'h09;
   localparam logic [7:0] REG_EVENT_COUNT = 8'h0A;
   localparam logic [7:0] REG_DROP_COUNT = 8'h0B;
+  localparam logic [7:0] REG_BUSY_RELEASE = 8'h0C;
   localparam logic [7:0] REG_FRAGMENT_COUNT = 8'h10;
   localparam logic [7:0] REG_ERROR_COUNT = 8'h14;
   localparam logic [31:0] BLOCK_ID = 32'h494C4542;
@@ -125,7 +138,57 @@ module ilama_evb_tb;
     .scan_out(scan_out)
   );
 
+  // release 1.0 beside dut, with the same inputs, clocked only in the run that compares busy
+  bit reference_on = 0;
+  logic reference_core_clk;
+  logic reference_ring_clk;
+  logic reference_lane_clk [4];
+  logic reference_busy;
+  logic [63:0] reference_evt_data;
+  logic reference_evt_valid;
+  logic reference_evt_sof;
+  logic reference_evt_eof;
+  logic reference_ring_out;
+  logic [12:0] reference_scan_out;
+
+  assign reference_core_clk = core_clk & reference_on;
+  assign reference_ring_clk = ring_clk & reference_on;
+  for (genvar k = 0; k < 4; k++) begin : g_reference_lane
+    assign reference_lane_clk[k] = lane_clk[k] & reference_on;
+  end
+
+  release10_ilama_evb reference (
+    .core_clk(reference_core_clk),
+    .rst_n(rst_n),
+    .lane0_clk(reference_lane_clk[0]),
+    .lane0_valid(lane_valid[0]),
+    .lane0_data(lane_data[0]),
+    .lane1_clk(reference_lane_clk[1]),
+    .lane1_valid(lane_valid[1]),
+    .lane1_data(lane_data[1]),
+    .lane2_clk(reference_lane_clk[2]),
+    .lane2_valid(lane_valid[2]),
+    .lane2_data(lane_data[2]),
+    .lane3_clk(reference_lane_clk[3]),
+    .lane3_valid(lane_valid[3]),
+    .lane3_data(lane_data[3]),
+    .evt_data(reference_evt_data),
+    .evt_valid(reference_evt_valid),
+    .evt_sof(reference_evt_sof),
+    .evt_eof(reference_evt_eof),
+    .evt_ready(evt_ready),
+    .busy(reference_busy),
+    .ring_clk(reference_ring_clk),
+    .ring_in(ring_in),
+    .ring_out(reference_ring_out),
+    .test_mode(test_mode),
+    .scan_en(scan_en),
+    .scan_in(scan_in),
+    .scan_out(reference_scan_out)
+  );
+
   string test_name;
+  string case_directory;
   int seed;
   real core_period;
   int failures = 0;
@@ -158,7 +221,7 @@ module ilama_evb_tb;
 
   task automatic load_case();
     string path;
-    path = {"tests/cases/", test_name, ".hex"};
+    path = {case_directory, test_name, ".hex"};
     for (int i = 0; i < 16; i++)
       case_mem[i] = '0;
     $readmemh(path, case_mem);
@@ -336,9 +399,13 @@ module ilama_evb_tb;
   // event receiver
 
   int ready_mode;
+  int ready_hold;
 
+  // READY_BUSY drains while release 1.0's busy is high and for a random time after it falls, so
+  // that the occupancy keeps crossing BUSY_LIMIT
   task automatic ready_driver();
     evt_ready = 0;
+    ready_hold = 0;
     forever begin
       @(posedge core_clk);
       #2;
@@ -346,6 +413,13 @@ module ilama_evb_tb;
         READY_HIGH: evt_ready = 1;
         READY_TOGGLE: evt_ready = ~evt_ready;
         READY_RANDOM: evt_ready = 1'($urandom);
+        READY_BUSY: begin
+          if (reference_busy === 1'b1)
+            ready_hold = $urandom_range(0, 120);
+          else if (ready_hold > 0)
+            ready_hold--;
+          evt_ready = reference_busy === 1'b1 || ready_hold > 0;
+        end
         default: evt_ready = 0;
       endcase
     end
@@ -685,6 +759,7 @@ module ilama_evb_tb;
   bit busy_risen;
   real busy_rise_time;
   bit busy_allowed_now;
+  int busy_mode;
 
   task automatic busy_step();
     if (busy === 1'b1 && !busy_risen) begin
@@ -695,6 +770,68 @@ module ilama_evb_tb;
       fail("busy is high in a run that keeps every lane below its limits");
       busy_allowed_now = 1;
     end
+    case (busy_mode)
+      BUSY_MODEL: busy_against_steps();
+      BUSY_REFERENCE: busy_against_reference();
+      default: ;
+    endcase
+  endtask
+
+  // busy against the model, step by step. While a step is taken busy may change once, towards
+  // the step's value, and once the step has settled it must hold that value.
+  int busy_expected;
+  bit busy_settled;
+  int busy_step_number;
+  int busy_changes;
+  logic busy_last;
+  bit busy_step_failed;
+
+  task automatic busy_expect(int level);
+    busy_expected = level;
+    busy_settled = 0;
+    busy_changes = 0;
+    busy_last = busy;
+    busy_step_failed = 0;
+    busy_step_number++;
+  endtask
+
+  task automatic busy_settle();
+    busy_settled = 1;
+  endtask
+
+  task automatic busy_against_steps();
+    if (busy_step_failed)
+      return;
+    if (busy_settled && busy !== 1'(busy_expected)) begin
+      fail($sformatf("busy %b at step %0d, expected %0d", busy, busy_step_number, busy_expected));
+      busy_step_failed = 1;
+    end else if (!busy_settled && busy !== busy_last) begin
+      busy_changes++;
+      busy_last = busy;
+      if (busy_changes > 1 || busy !== 1'(busy_expected)) begin
+        fail($sformatf("busy changed to %b (change %0d) while step %0d was taken, expected at most one change to %0d",
+                       busy, busy_changes, busy_step_number, busy_expected));
+        busy_step_failed = 1;
+      end
+    end
+  endtask
+
+  // busy against release 1.0 beside dut, in every core cycle out of reset
+  longint reference_cycles;
+  int reference_differences;
+  int reference_rises;
+  logic reference_busy_last;
+
+  task automatic busy_against_reference();
+    reference_cycles++;
+    if (busy !== reference_busy) begin
+      if (reference_differences < 10)
+        fail($sformatf("busy %b where release 1.0 has %b", busy, reference_busy));
+      reference_differences++;
+    end
+    if (reference_busy === 1'b1 && reference_busy_last !== 1'b1)
+      reference_rises++;
+    reference_busy_last = reference_busy;
   endtask
 
   // configuration ring
@@ -712,6 +849,8 @@ module ilama_evb_tb;
   int ring_class [1024];  // 0 passed on, 1 read data, 2 acknowledge
   int ring_high_count;
   int ring_reset_cycle;
+  int ring_first_cycle;
+  bit first_access_due;
   int ring_frame_position;
   int ring_frame_start;
   logic [5:0] ring_frame_head;
@@ -745,6 +884,8 @@ module ilama_evb_tb;
     ring_in_history[slot] = ring_in;
     ring_out_history[slot] = ring_out;
     accepted = (rst_n === 1'b1) && ring_high_count >= (test_mode === 1'b1 ? 1 : 2);
+    if (accepted && ring_high_count == (test_mode === 1'b1 ? 1 : 2))
+      ring_first_cycle = ring_cycle;
     ring_accepted[slot] = accepted;
     ring_class[slot] = 0;
     if (rst_n === 1'b1)
@@ -865,6 +1006,16 @@ module ilama_evb_tb;
   // actions of the case, in order, each after its sync point
   bit actions_done;
 
+  task automatic sequenced_access(bit write, logic [7:0] address, logic [31:0] data, int sync);
+    int id;
+    logic [31:0] read;
+    id = ring_submit(write, NODE_ADDRESS, address, write ? data : 32'h0);
+    reg_collect(id, address, read);
+    check_first_access(id, address);
+    if (!write && read !== data)
+      fail($sformatf("register %h at sync %0d: read %h, expected %h", address, sync, read, data));
+  endtask
+
   task automatic run_actions();
     logic [71:0] entry;
     int sync;
@@ -876,8 +1027,8 @@ module ilama_evb_tb;
       if (sync != 0)
         wait_sync(sync);
       case (int'(entry[46:40]))
-        ACT_WRITE: reg_write(entry[39:32], entry[31:0]);
-        ACT_EXPECT: reg_expect(entry[39:32], entry[31:0], $sformatf("at sync %0d", sync));
+        ACT_WRITE: sequenced_access(1, entry[39:32], entry[31:0], sync);
+        ACT_EXPECT: sequenced_access(0, entry[39:32], entry[31:0], sync);
         ACT_READY: ready_mode = int'(entry[31:0]);
         ACT_EVENTS:
           while (events_received < int'(entry[31:0]))
@@ -885,12 +1036,117 @@ module ilama_evb_tb;
         ACT_GO: lane_go = int'(entry[31:0]);
         ACT_BUSY: busy_allowed_now = entry[0];
         ACT_RESET: section_reset();
+        ACT_BUSY_EXPECT: busy_expect(int'(entry[1:0]));
+        ACT_SETTLE: begin
+          #(real'(entry[31:0]));
+          busy_settle();
+        end
+        ACT_WAIT_LANES: wait_lanes();
+        ACT_PULSE: pulse_action(entry);
+        ACT_QUEUE_WRITE, ACT_QUEUE_READ, ACT_QUEUE_FOREIGN: queue_frame(entry);
+        ACT_COLLECT: collect_frames();
+        ACT_RISES: begin
+          $display("release 1.0's busy rose %0d times, %0d cycles compared so far", reference_rises,
+                   reference_cycles);
+          if (reference_rises < int'(entry[31:0]))
+            fail($sformatf("busy rose %0d times, the run needs %0d", reference_rises, entry[31:0]));
+          reference_rises = 0;
+        end
         default: fail($sformatf("unknown action %h", entry));
       endcase
     end
     actions_done = 1;
   endtask
 
+  // every lane idle at its next wait, or at the end of its words
+  task automatic wait_lanes();
+    bit waiting;
+    do begin
+      @(posedge core_clk);
+      waiting = 1;
+      for (int k = 0; k < 4; k++)
+        waiting &= lane_finished[k] || lane_wait_level[k] > lane_go;
+    end while (!waiting);
+  endtask
+
+  // rst_n pulse in mid-traffic, optionally with a ring write inside it. It ends in the first ring
+  // cycle after the reset, so that the next access is taken in that cycle, and the lanes move to
+  // their next segment in their first cycle.
+  task automatic pulse_action(logic [71:0] entry);
+    bit test;
+    int id;
+    int edges;
+    test = entry[0];
+    #(real'($urandom_range(0, 9999)) / 1000.0);
+    rst_n = 0;
+    busy_expect(0);
+    busy_settle();
+    #100;
+    test_mode = test;
+    #100;
+    if (entry[1])
+      id = ring_submit(1, NODE_ADDRESS, entry[39:32], 32'(entry[31:16]));
+    #(2800.0 + real'($urandom_range(0, 9999)) / 1000.0);
+    rst_n = 1;
+    edges = test ? 1 : 2;
+    for (int k = 0; k < 4; k++)
+      lane_jump_edges[k] = edges;
+    repeat (edges)
+      @(posedge ring_clk);
+    first_access_due = 1;
+  endtask
+
+  task automatic check_first_access(int id, logic [7:0] address);
+    if (!first_access_due)
+      return;
+    first_access_due = 0;
+    if (ring_start[id] != ring_first_cycle)
+      fail($sformatf("access to register %h started in ring cycle %0d, the first cycle after rst_n is %0d", address,
+                     ring_start[id], ring_first_cycle));
+  endtask
+
+  // frames sent back to back, collected together
+  int queued_ids [$];
+  logic [71:0] queued_entries [$];
+  logic [47:0] queued_frames [$];
+
+  task automatic queue_frame(logic [71:0] entry);
+    logic [47:0] frame;
+    case (int'(entry[46:40]))
+      ACT_QUEUE_WRITE: frame = {1'b1, 1'b1, NODE_ADDRESS, entry[39:32], entry[31:0], 1'b0, 1'b0};
+      ACT_QUEUE_READ: frame = {1'b1, 1'b0, NODE_ADDRESS, entry[39:32], 32'h0, 1'b0, 1'b0};
+      default: frame = {1'b1, entry[60], entry[59:56], entry[39:32], entry[31:0], 1'b0, 1'b0};
+    endcase
+    ring_queue.push_back(frame);
+    ring_queue_id.push_back(ring_next_id);
+    queued_ids.push_back(ring_next_id++);
+    queued_entries.push_back(entry);
+    queued_frames.push_back(frame);
+  endtask
+
+  task automatic collect_frames();
+    logic [47:0] frame;
+    logic [71:0] entry;
+    logic [31:0] data;
+    while (queued_ids.size() > 0) begin
+      entry = queued_entries.pop_front();
+      case (int'(entry[46:40]))
+        ACT_QUEUE_WRITE: reg_collect(queued_ids.pop_front(), entry[39:32], data);
+        ACT_QUEUE_READ: begin
+          reg_collect(queued_ids.pop_front(), entry[39:32], data);
+          if (data !== entry[31:0])
+            fail($sformatf("register %h read back to back reads %h, expected %h", entry[39:32], data, entry[31:0]));
+        end
+        default: begin
+          ring_result(queued_ids.pop_front(), frame);
+          if (frame !== queued_frames[0])
+            fail($sformatf("frame for node %h left as %h, sent as %h", entry[59:56], frame, queued_frames[0]));
+        end
+      endcase
+      void'(queued_frames.pop_front());
+    end
+  endtask
+
   // rst_n between sections, once the section is complete and every lane waits for its next
   // segment. The counters are read first, because rst_n clears them.
   task automatic section_reset();
@@ -1219,7 +1475,7 @@ module ilama_evb_tb;
     foreach (unlisted[i]) begin
       reg_collect(ids[2 * read_only.size() + 2 * i], unlisted[i], data);
       reg_collect(ids[2 * read_only.size() + 2 * i + 1], unlisted[i], data);
-      if (data !== 32'h0)
+      if (data !== (unlisted[i] == REG_BUSY_RELEASE ? 32'h1FF : 32'h0))
         fail($sformatf("unlisted address %h reads %h", unlisted[i], data));
     end
     ids.delete();
@@ -1300,6 +1556,17 @@ module ilama_evb_tb;
     final_checks();
   endtask
 
+  task automatic run_sequenced();
+    wait_stream();
+    final_checks();
+    if (busy_mode == BUSY_REFERENCE) begin
+      $display("busy compared with release 1.0 in %0d core cycles, %0d differences", reference_cycles,
+               reference_differences);
+      if (reference_cycles == 0)
+        fail("busy was never compared with release 1.0");
+    end
+  endtask
+
   task automatic run_firstpause();
     fork
       begin
@@ -1318,6 +1585,7 @@ module ilama_evb_tb;
 
   initial begin
     int ppm;
+    $assertoff;
     failures = 0;
     fail_prints = 0;
     finishing = 0;
@@ -1352,6 +1620,17 @@ module ilama_evb_tb;
     element_bits = 0;
     busy_risen = 0;
     busy_allowed_now = 0;
+    busy_expected = 0;
+    busy_settled = 1;
+    busy_step_number = 0;
+    busy_changes = 0;
+    busy_step_failed = 0;
+    reference_cycles = 0;
+    reference_differences = 0;
+    reference_rises = 0;
+    reference_busy_last = 1'b0;
+    first_access_due = 0;
+    ring_first_cycle = -1;
     measuring = 0;
     ring_next_id = 0;
     ring_cycle = 0;
@@ -1397,8 +1676,12 @@ module ilama_evb_tb;
       seed = 1;
     if (!$value$plusargs("period_ns=%f", core_period))
       core_period = 8.51;
+    if (!$value$plusargs("cases=%s", case_directory))
+      case_directory = "build/ilama_evb_busy_release/src/tests/cases/";
     void'($urandom(seed));
     load_case();
+    busy_mode = int'(param(P_BUSY, longint'(BUSY_NEVER)));
+    reference_on = busy_mode == BUSY_REFERENCE;
     expected_index = expected_base;
     ready_mode = int'(param(P_READY, 0)) == 2 ? READY_RANDOM : READY_HIGH;
 
@@ -1426,9 +1709,12 @@ module ilama_evb_tb;
       lane_process(3);
     join_none
 
+    // A random start leaves the synchronizers of the design and of release 1.0 in any state, so
+    // the assertions inside them are judged only once rst_n has acted.
     #10;
     started = 1;
     apply_reset();
+    $asserton;
     apply_setup();
     fork
       run_actions();
@@ -1447,6 +1733,7 @@ module ilama_evb_tb;
       "skew": run_plain();
       "emptyworst": run_plain();
       "firstpause": run_firstpause();
+      "hysteresis", "legacy", "flagevents", "ringrelease": run_sequenced();
       default: fail({"unknown test ", test_name});
     endcase
 
