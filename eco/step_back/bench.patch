Release 1.6 testbench, on release 1.4's: a watchdog of 1 ms, since the firstpause run now takes
about 480 us, and case files read from build/ilama_evb_step_back/src/tests/cases unless +cases=DIR
is given.
--- a/tb/ilama_evb_tb.sv
+++ b/tb/ilama_evb_tb.sv
@@ -10,7 +10,7 @@
   localparam int LATENCY_LIMIT = 12;
   localparam logic [3:0] NODE_ADDRESS = 4'h5;
   localparam int CROSSING_SLOTS = 24;
-  localparam real WATCHDOG_NS = 500000.0;
+  localparam real WATCHDOG_NS = 1000000.0;
 
   // lane entry commands
   localparam int CMD_WORD = 0;
@@ -1714,7 +1714,7 @@
     if (!$value$plusargs("period_ns=%f", core_period))
       core_period = 8.51;
     if (!$value$plusargs("cases=%s", case_directory))
-      case_directory = "build/ilama_evb_repair/src/tests/cases/";
+      case_directory = "build/ilama_evb_step_back/src/tests/cases/";
     void'($urandom(seed));
     load_case();
     busy_mode = int'(param(P_BUSY, longint'(BUSY_NEVER)));
