Drop counters: OVF and LATE saturate at 65535 instead of counting modulo 65536.

diff --git a/rtl/rop_drop_counters.sv b/rtl/rop_drop_counters.sv
index 8b66ac5..2e3f71e 100644
--- a/rtl/rop_drop_counters.sv
+++ b/rtl/rop_drop_counters.sv
@@ -14,23 +14,30 @@ module rop_drop_counters
   logic [CNT_W-1:0] overflow_count [2];
   logic [CNT_W-1:0] late_count [2];
 
-  // COUNTERS, WRAPPING
+  // COUNTERS, SATURATING
+  // A full count closes its gate, so it stays at its maximum until reset.
   // The gates are also open during a reset, so that a simulation that starts
   // in reset, with no falling edge of rst_n, clears the counts too.
   for (genvar region = 0; region < 2; region++) begin : g_region
     logic overflow_clock;
     logic late_clock;
+    logic overflow_full;
+    logic late_full;
+
+    assign overflow_full = &overflow_count[region];
+
+    assign late_full = &late_count[region];
 
     rop_clock_gate u_overflow_gate (
       .clk         (clk),
-      .enable      (drop_overflow[region] | ~rst_n),
+      .enable      (drop_overflow[region] & ~overflow_full | ~rst_n),
       .test_enable (scan_en),
       .gclk        (overflow_clock)
     );
 
     rop_clock_gate u_late_gate (
       .clk         (clk),
-      .enable      (drop_late[region] | ~rst_n),
+      .enable      (drop_late[region] & ~late_full | ~rst_n),
       .test_enable (scan_en),
       .gclk        (late_clock)
     );
