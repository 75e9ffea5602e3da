--- a/constraints/ipe_common.sdc
+++ b/constraints/ipe_common.sdc
@@ -87,14 +87,16 @@
 
 # crossings between core_clk and ring_clk
 set to_core_first [get_cells {u_cdc.u_sync_to_core.meta*}]
-set to_ring_first [get_cells {u_cdc.u_sync_to_ring.meta*}]
+set to_ring_first [get_cells {u_cdc.u_sync_to_ring.meta* u_cdc.u_sync_install.meta*}]
 set apply_copy [get_cells {u_cdc.apply_order* u_cdc.apply_count* u_cdc.apply_desc_* u_cdc.apply_fence_* u_cdc.apply_filter_base* u_cdc.apply_index_base*}]
 
 # the clocks are asynchronous. the apply toggles, the event toggles and each domain's reset state
 # enter a two-flop synchronizer, whose first stage is bounded to one core period with no hold check.
 set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to $to_core_first
 set_false_path -hold -from [get_clocks ring_clk] -to $to_core_first
-set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to $to_ring_first
+# the install toggle clears one core cycle after the core's reset state at a core reset, and must not reach
+# the ring first, so the first stages into the ring take half a core period
+set_max_delay 500 -ignore_clock_latency -from [get_clocks core_clk] -to $to_ring_first
 set_false_path -hold -from [get_clocks core_clk] -to $to_ring_first
 
 # the staged apply fields are held while the core copies them under the synchronized toggle.
