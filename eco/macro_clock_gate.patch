Each macro wrapper's clock gate takes the macro's access (ce & ~scan_en, the signal on ce_in) as its enable in
place of a constant. Sign-off's power on the bench workload gives 29.0 of release 1.1's 68.1 mW to the twelve
macros' clock pins, which the macro model charges at every edge whether the macro is accessed or not
(run r23; specification, Release 1.4).

--- a/rtl/sram_256x128.v
+++ b/rtl/sram_256x128.v
@@ -10,18 +10,19 @@
 
   wire macro_clk;
 
-  // free-running gate keeps the macro clock as deep as the register clocks
+  // shift data must never reach the array
+  wire access = ce & ~scan_en;
+
+  // the gate opens only after an access, to save the macro's clock-pin power
+  // rdata is taken only in the cycle after a read
   clock_gate u_gate (
     .clk     (clk),
-    .enable  (1'b1),
+    .enable  (access),
     .rst_n   (1'b1),
     .scan_en (scan_en),
     .gclk    (macro_clk)
   );
 
-  // shift data must never reach the array
-  wire access = ce & ~scan_en;
-
   fakeram_256x128 macro (
     .rd_out  (rdata),
     .addr_in (addr),
--- a/rtl/sram_256x32.v
+++ b/rtl/sram_256x32.v
@@ -10,18 +10,19 @@
 
   wire macro_clk;
 
-  // free-running gate keeps the macro clock as deep as the register clocks
+  // shift data must never reach the array
+  wire access = ce & ~scan_en;
+
+  // the gate opens only after an access, to save the macro's clock-pin power
+  // rdata is taken only in the cycle after a read
   clock_gate u_gate (
     .clk     (clk),
-    .enable  (1'b1),
+    .enable  (access),
     .rst_n   (1'b1),
     .scan_en (scan_en),
     .gclk    (macro_clk)
   );
 
-  // shift data must never reach the array
-  wire access = ce & ~scan_en;
-
   fakeram7_256x32 macro (
     .rd_out  (rdata),
     .addr_in (addr),
