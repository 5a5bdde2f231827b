Release 1.10 testbench, on release 1.8's: case files read from
build/ilama_evb_trigger_order/src/tests/cases unless +cases=DIR is given. Nothing else changes.
--- a/tb/ilama_evb_tb.sv
+++ b/tb/ilama_evb_tb.sv
@@ -1714,7 +1714,7 @@
     if (!$value$plusargs("period_ns=%f", core_period))
       core_period = 8.51;
     if (!$value$plusargs("cases=%s", case_directory))
-      case_directory = "build/ilama_evb_lane_order/src/tests/cases/";
+      case_directory = "build/ilama_evb_trigger_order/src/tests/cases/";
     void'($urandom(seed));
     load_case();
     busy_mode = int'(param(P_BUSY, longint'(BUSY_NEVER)));
