source $::env(PROJECT_DIR)/flow/timing_tables.tcl

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DATABASE)

set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

set out $::env(OUT)
write_clock_sinks $out/clock_sinks.csv
write_endpoint_slacks $out/endpoints.csv
set pairs [write_worst_paths $out/worst_paths.csv 1000]

write_summary $out/final_summary.rpt

# the same paths on the estimates from the global routes, which the database keeps
source $::env(PROJECT_DIR)/tech/rc.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing
write_paths_of_pairs $out/global_route_paths.csv $pairs
