source $::env(PROJECT_DIR)/flow/timing_tables.tcl
source $::env(PROJECT_DIR)/flow/clock_tree_edits.tcl
source $::env(PROJECT_DIR)/flow/hold_repair.tcl
source $::env(PROJECT_DIR)/tech/margins.tcl
# a block's own margins may raise the generated ones (technology chapter)
if {[info exists ::env(BLOCK_MARGINS)] && $::env(BLOCK_MARGINS) ne ""} {
  source $::env(BLOCK_MARGINS)
}
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# macro clocks back on their own gates, each a leaf of the register tree
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  $iterm connect [$block findNet $net_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  insert_buffer -buffer_cell $::env(CLOCK_MACRO_BUFFER) -net $net_name -location [list [microns $pin_x] [microns $pin_y]] \
    -buffer_name macro_clock_buf -net_name macro_clock_net
}

if {$::env(CLOCK_LEAF_MACRO_SPLIT)} {
  split_leaves_at_macros $reports/clock_leaf_splits.rpt
}
if {$::env(CLOCK_TREE_BUFFERS_CENTRED)} {
  centre_tree_buffers $reports/clock_tree_centres.rpt
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc skew_report {file_name title} {
  set groups [dict create]
  foreach row [clock_sinks] {
    lassign $row pin clock group leaf late early
    dict lappend groups "$clock $group" $late
    dict lappend groups "$clock all" $late
  }
  set out [open $file_name a]
  puts $out $title
  puts $out [format "  %-18s %6s %9s %9s %9s %9s" group sinks min_ps max_ps spread_ps mean_ps]
  foreach key [lsort [dict keys $groups]] {
    set values [lsort -real [dict get $groups $key]]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    puts $out [format "  %-18s %6d %9.1f %9.1f %9.1f %9.1f" $key [llength $values] [lindex $values 0] \
      [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}] [expr {$sum / [llength $values]}]]
  }
  close $out
}

set clock_report $reports/clock_tree.rpt
file delete $clock_report
skew_report $clock_report "after the tree builder"

# leaf nets that come early against the latest register get a buffer in front of all their sinks
balance_leaves 3 {estimate_parasitics -placement}
skew_report $clock_report "after skew buffers"

# chains again, now that each flop's leaf is known
source $::env(PROJECT_DIR)/flow/scan_restitch.tcl

# port budgets now count from the built tree
set ::clock_tree_built 1
source $::env(BACKEND_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(PROJECT_DIR)/flow/clock_cells.tcl
reserve_clock_cells

repair_timing -setup -setup_margin $::setup_margin(cts) -repair_tns 100 -verbose

if {$::env(HOLD_REPAIR)} {
  repair_all_hold $::env(HOLD_BUF_CELL) cts {estimate_parasitics -placement}
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

skew_report $clock_report "after timing repair"
write_clock_sinks $reports/4_cts_clock_sinks.csv
write_endpoint_slacks $reports/4_cts_endpoints.csv

write_summary $reports/4_cts_summary.rpt
