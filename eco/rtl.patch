--- a/rtl/ipe.v
+++ b/rtl/ipe.v
@@ -1029,6 +1029,7 @@
   wire [27:0]  stage_filter_base;
   wire [27:0]  stage_index_base;
   wire         apply_acknowledge;
+  wire         install_acknowledge;
   wire         core_in_reset;
   wire         fence_fail_toggle;
   wire         stray_beat_toggle;
@@ -1053,6 +1054,7 @@
     .stage_index_base  (stage_index_base),
     .apply_request     (apply_request),
     .apply_acknowledge (apply_acknowledge),
+    .install_acknowledge (install_acknowledge),
     .core_in_reset     (core_in_reset),
     .fence_fail_toggle (fence_fail_toggle),
     .stray_beat_toggle (stray_beat_toggle)
@@ -1077,6 +1079,7 @@
     .core_in_reset     (core_in_reset),
     .fence_fail_toggle (fence_fail_toggle),
     .stray_beat_toggle (stray_beat_toggle),
+    .install_acknowledge (install_acknowledge),
     .apply_idle        (apply_idle),
     .apply_start       (apply_start),
     .apply_order       (apply_order),
--- a/rtl/ipe_cdc.v
+++ b/rtl/ipe_cdc.v
@@ -18,6 +18,7 @@
   output wire         core_in_reset,
   output wire         fence_fail_toggle,
   output wire         stray_beat_toggle,
+  output wire         install_acknowledge,
 
   input  wire         apply_idle,
   output wire         apply_start,
@@ -46,6 +47,7 @@
   wire core_alive;
 
   reg       apply_seen;
+  reg       install_seen;
   reg       fence_fail_core;
   reg       stray_beat_core;
   reg       fence_fail_pending;
@@ -96,10 +98,19 @@
 
   assign core_in_reset = ~core_alive;
 
+  // install toggle: follows apply_seen once the run table is idle again with no fence failure
+  // still on its way to the ring, so that the ring learns of FENCE_FAIL before the install
+  sync_2ff u_sync_install (
+    .clk (ring_free_clk),
+    .d   (install_seen),
+    .q   (install_acknowledge)
+  );
+
   // apply handshake
   // ring_alive falls within three core cycles of the ring's synchronized reset, a full ring period
   // before the staging registers clear, so no copy can take half-reset fields
-  assign apply_start = core_rst_n && ring_alive && apply_idle && (request_sync != apply_seen);
+  // a new apply waits until the last one has been reported as installed
+  assign apply_start = core_rst_n && ring_alive && apply_idle && (request_sync != apply_seen) && (install_seen == apply_seen);
 
   always @(posedge core_free_clk) begin
     if (!core_rst_n)
@@ -110,6 +121,15 @@
       apply_seen <= request_sync;
   end
 
+  always @(posedge core_free_clk) begin
+    if (!core_rst_n)
+      install_seen <= 1'b0;
+    else if (!ring_alive)
+      install_seen <= 1'b0;
+    else if (apply_idle && !fence_fail_pending && (event_hold == 5'd0))
+      install_seen <= apply_seen;
+  end
+
   // the ring refuses staging writes until the acknowledge returns, so the staged fields are stable here
   always @(posedge copy_clk) begin
     if (!core_rst_n) begin
--- a/rtl/ipe_ring.v
+++ b/rtl/ipe_ring.v
@@ -21,6 +21,7 @@
 
   output reg          apply_request,
   input  wire         apply_acknowledge,
+  input  wire         install_acknowledge,
   input  wire         core_in_reset,
   input  wire         fence_fail_toggle,
   input  wire         stray_beat_toggle
@@ -50,6 +51,7 @@
   reg        fence_fail_seen;
   reg        stray_beat_seen;
   reg  [7:0] read_value;
+  reg  [1:0] acknowledge_delay;
 
   wire node_clk;
 
@@ -77,6 +79,11 @@
 
   wire apply_busy = apply_request ^ apply_acknowledge;
 
+  // INSTALL_BUSY: clear once the install toggle has followed an acknowledge that has stood for two ring
+  // cycles, so that an install toggle still crossing behind a newer acknowledge is never read as current
+  wire install_busy = !((apply_request == apply_acknowledge) && (apply_acknowledge == acknowledge_delay[1]) &&
+                        (acknowledge_delay[1] == install_acknowledge)) && !core_in_reset;
+
   // a write to STATUS is answered as refused and sets REFUSED like any other refused write
   wire refused = frame_write && ((staging_address && apply_busy) || (apply_address && (apply_busy || core_in_reset)) || status_address);
 
@@ -87,7 +94,7 @@
   // a write frame forwards its data byte unchanged, so the output register holds it at byte 3
   wire [7:0] write_data = ring_out_data;
 
-  wire [7:0] status = {3'd0, stray_beat_sticky, fence_fail_sticky, refused_sticky, core_in_reset, apply_busy};
+  wire [7:0] status = {2'd0, install_busy, stray_beat_sticky, fence_fail_sticky, refused_sticky, core_in_reset, apply_busy};
 
   // register read
   always @* begin
@@ -165,6 +172,7 @@
       stray_beat_sticky <= 1'b0;
       fence_fail_seen <= 1'b0;
       stray_beat_seen <= 1'b0;
+      acknowledge_delay <= 2'd0;
     end else begin
       if (core_in_reset)
         apply_request <= 1'b0;
@@ -175,6 +183,7 @@
       stray_beat_sticky <= set_stray_beat || (stray_beat_sticky && !(clear_status && write_data[4]));
       fence_fail_seen <= fence_fail_toggle;
       stray_beat_seen <= stray_beat_toggle;
+      acknowledge_delay <= {acknowledge_delay[0], apply_acknowledge};
     end
   end
 
