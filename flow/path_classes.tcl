# worst setup path at SS of each endpoint below a slack limit, with the masters at both ends, for sorting into
# classes (scripts/path_classes.py). flow/stage_report.tcl reads the design and sources this file

proc pin_master {pin} {
  if {[llength [get_ports -quiet [get_full_name $pin]]]} {
    return port
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

proc write_path_classes {file_name slack_limit} {
  set out [open $file_name w]
  puts $out "startpoint,start_master,endpoint,end_master,slack_ps,launch_arrival_ps"
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max $slack_limit -sort_by_slack] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set points [get_property $path_end points]
    puts $out [format "%s,%s,%s,%s,%.2f,%.2f" [get_full_name $start] [pin_master $start] [get_full_name $end] \
      [pin_master $end] [get_property $path_end slack] [get_property [lindex $points 0] arrival]]
  }
  close $out
}
