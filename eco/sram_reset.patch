--- a/rtl/bluegill_csm.sv
+++ b/rtl/bluegill_csm.sv
@@ -255,6 +255,7 @@
 
   csm_sram_256x256 u_point_x (
     .clk     (core_clk),
+    .rst     (core_reset),
     .scan_en (scan_en),
     .ce      (sram_enable),
     .we      (sram_write),
@@ -265,6 +266,7 @@
 
   csm_sram_256x256 u_point_y (
     .clk     (core_clk),
+    .rst     (core_reset),
     .scan_en (scan_en),
     .ce      (sram_enable),
     .we      (sram_write),
--- a/rtl/csm_lookup.sv
+++ b/rtl/csm_lookup.sv
@@ -157,6 +157,7 @@
 
     csm_sram_256x256 u_sram (
       .clk     (clk),
+      .rst     (rst),
       .scan_en (scan_en),
       .ce      (sram_ce),
       .we      (sram_we),
--- a/rtl/csm_sram_256x256.sv
+++ b/rtl/csm_sram_256x256.sv
@@ -1,5 +1,6 @@
 module csm_sram_256x256 (
   input  logic         clk,
+  input  logic         rst,
   input  logic         scan_en,
   input  logic         ce,
   input  logic         we,
@@ -8,12 +9,16 @@
   output logic [255:0] rdata
 );
 
+  logic clock_enable;
   logic gated_clk;
 
   // the macro draws its clock energy on every edge, so its clock runs only in cycles with an access
+  // the reset masks ce, so that the access presented in the cycle before a core reset is not completed
+  assign clock_enable = ce & ~rst;
+
   csm_clock_gate u_gate (
     .clk         (clk),
-    .enable      (ce),
+    .enable      (clock_enable),
     .test_enable (scan_en),
     .gated_clk   (gated_clk)
   );
