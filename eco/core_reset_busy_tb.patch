diff --git a/tb/ipe_tb.sv b/tb/ipe_tb.sv
index 70c545c..9d3c235 100644
--- a/tb/ipe_tb.sv
+++ b/tb/ipe_tb.sv
@@ -1618,6 +1618,43 @@ module ipe_tb;
       reload(saved);
     end
     arready_mode = 0;
+
+    // with an odd number of applies since the last core reset (the reload) and none waiting, APPLY_BUSY reads
+    // 0 and staging writes are accepted at the start of a core reset: a write to ORDER_COUNT passes the node
+    // with its byte 3, or a read of STATUS with its byte 2, about 0 to 9 ring cycles after the fall. Each
+    // round moves the fall by 0.23 ring cycles, so that the reset state and the cleared acknowledge meet the
+    // ring's edges at four phases, also where the two clocks keep one phase (1,000 MHz)
+    for (int round = 0; round < 4; round++)
+    for (int shift = 0; shift < 10; shift++)
+      for (int kind = 0; kind < 2; kind++) begin
+        logic [7:0] value;
+        drain();
+        wait_status(INSTALL_BUSY, 1'b0);
+        @(negedge ring_clk);
+        fork
+          begin
+            #(ring_period * (4.3 + 0.23 * round));
+            core_reset_pulse();
+          end
+          begin
+            #(ring_period * (shift + kind) + 0.1);
+            if (kind == 0) begin
+              ring_write(REG_ORDER_COUNT, 8'($urandom_range(8, 0)));
+            end else begin
+              read_status(value);
+              if (value[0] !== 1'b0 || value[REFUSED] !== 1'b0)
+                fail($sformatf("STATUS %h at the start of a core reset, with no apply waiting", value));
+            end
+          end
+        join
+        read_status(value);
+        if (value[REFUSED] !== 1'b0) begin
+          fail($sformatf("REFUSED set by a staging write at the start of a core reset (shift %0d)", shift));
+          ring_write(REG_STATUS_CLEAR, 8'h04);
+        end
+        reload(saved);
+      end
+
     traffic(100, current);
     drain();
     check_status_clear();
