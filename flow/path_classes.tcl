# worst setup path of each core-clock endpoint below a slack limit at one stage, with the masters at both
# ends, for sorting into classes (scripts/path_classes.py)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)

set tree_built [expr {$::env(STAGE) ne "place"}]
set ::clock_tree_built $tree_built
source $::env(SDC)
source $::env(PROJECT_DIR)/tech/rc.tcl
if {$tree_built} {
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
}
if {$::env(STAGE) eq "grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc pin_master {pin} {
  if {[llength [get_ports -quiet [get_full_name $pin]]]} {
    return port
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

set out [open $::env(OUT) w]
puts $out "startpoint,start_master,endpoint,end_master,slack_ps,launch_arrival_ps"
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                    -slack_max [expr {$::env(SLACK_LIMIT_PS)}] -sort_by_slack] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set points [get_property $path_end points]
  puts $out [format "%s,%s,%s,%s,%.2f,%.2f" [get_full_name $start] [pin_master $start] [get_full_name $end] \
    [pin_master $end] [get_property $path_end slack] [get_property [lindex $points 0] arrival]]
}
close $out
