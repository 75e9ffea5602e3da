source $::env(PROJECT_DIR)/flow/timing_tables.tcl
source $::env(PROJECT_DIR)/flow/clock_tree_edits.tcl
source $::env(PROJECT_DIR)/flow/hold_repair.tcl
source $::env(PROJECT_DIR)/tech/margins.tcl
# a block's own margins may raise the generated ones (technology chapter)
if {[info exists ::env(BLOCK_MARGINS)] && $::env(BLOCK_MARGINS) ne ""} {
  source $::env(BLOCK_MARGINS)
}
set reports $::env(REPORTS_DIR)

# repairs on the global routes, in place of the flow's own, so that hold takes the hold cell alone
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# the routes move the sink arrivals, so the leaves are balanced once more before timing repair
global_route -start_incremental
balance_leaves 1 {}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $::setup_margin(grt) -repair_tns 100 -verbose
global_route -start_incremental
if {$::env(HOLD_REPAIR)} {
  repair_all_hold $::env(HOLD_BUF_CELL) grt {
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
  }
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

write_clock_sinks $reports/5_1_grt_clock_sinks.csv
write_endpoint_slacks $reports/5_1_grt_endpoints.csv
write_summary $reports/5_1_grt_summary.rpt
