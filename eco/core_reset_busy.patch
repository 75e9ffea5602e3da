diff --git a/rtl/ipe_ring.v b/rtl/ipe_ring.v
index 48adaa1..d749771 100644
--- a/rtl/ipe_ring.v
+++ b/rtl/ipe_ring.v
@@ -77,7 +77,9 @@ module ipe_ring #(
   wire clear_address   = (frame_address == ADDR_STATUS_CLEAR);
   wire known_address   = staging_address || apply_address || status_address || clear_address;
 
-  wire apply_busy = apply_request ^ apply_acknowledge;
+  // a core reset clears the acknowledge a core cycle after its reset state, and both may reach the ring on one
+  // edge, before apply_request is cleared: the reset state masks that cycle
+  wire apply_busy = (apply_request ^ apply_acknowledge) && !core_in_reset;
 
   // INSTALL_BUSY: clear once the install toggle has followed an acknowledge that has stood for two ring
   // cycles, so that an install toggle still crossing behind a newer acknowledge is never read as current
