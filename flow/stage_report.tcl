# path classes, the worst core-clock input paths and the clock figures of one stage database, at SS and FF
# (scripts/stage_report.py)
source $::env(PROJECT_DIR)/flow/timing_tables.tcl
source $::env(PROJECT_DIR)/flow/path_classes.tcl

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DATABASE)

set stage $::env(STAGE)
set tree_built [expr {$stage ne "place"}]
set out_dir $::env(OUT_DIR)

# parasitics
source $::env(PROJECT_DIR)/tech/rc.tcl
if {$stage eq "final"} {
  read_spef -corner slow $::env(SPEF_SLOW)
  read_spef -corner fast $::env(SPEF_FAST)
} else {
  # the estimate tells clock nets by their clocks, so the constraints are read once before it with no tree
  set ::clock_tree_built 0
  source $::env(SDC)
  if {$tree_built} {
    set_wire_rc -clock -layer M5
  }
  if {$stage eq "grt"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# the port budgets are read after the parasitics, so that at_mean_arrival picks its reference register on them
if {$tree_built} {
  set ::clock_tree_built 1
  source $::env(SDC)
  set_propagated_clock [all_clocks]
  set reference [lindex [at_mean_arrival core_clk] 3]
} else {
  set reference ""
}

write_path_classes $out_dir/$stage.csv $::env(SLACK_LIMIT_PS)

# clock arrival of a pin against the reference register: late at SS and early at FF, which are the extremes
# over the two corners
proc reference_offsets {pin} {
  if {$::reference eq ""} {
    return {"" ""}
  }
  return [list [format %.2f [expr {[get_property $pin arrival_max_rise] - [get_property $::reference arrival_max_rise]}]] \
    [format %.2f [expr {[get_property $pin arrival_min_rise] - [get_property $::reference arrival_min_rise]}]]]
}

proc is_hold_cell {inst} {
  return [expr {[get_property $inst ref_name] eq $::env(HOLD_CELL) || [string match hold* [get_full_name $inst]]}]
}

# hold cells of a path by instance name, each with its cell delay
proc hold_cell_delays {path_end} {
  set delays [dict create]
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[llength [get_ports -quiet [get_full_name $pin]]] == 0} {
      set inst [get_cells -of_objects $pin]
      if {$previous ne "" && [get_full_name $inst] eq [lindex $previous 0] && [is_hold_cell $inst]} {
        dict set delays [get_full_name $inst] [expr {$arrival - [lindex $previous 1]}]
      }
      set previous [list [get_full_name $inst] $arrival]
    } else {
      set previous ""
    }
  }
  return $delays
}

proc sum_values {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return $total
}

# worst core-clock input paths at SS, each with its hold path at FF from the same port to the same register
set input_class [dict create]
foreach port $::axi_inputs {
  dict set input_class [get_full_name $port] "AXI input"
}
foreach port $::host_inputs {
  dict set input_class [get_full_name $port] "request input"
}
set out [open $out_dir/${stage}_inputs.csv w]
puts $out "class,startpoint,endpoint,setup_ss_ps,hold_ff_ps,hold_cells_ss,hold_delay_ss_ps,hold_cells_ff,hold_delay_ff_ps,capture_pin,capture_offset_ss_ps,capture_offset_ff_ps"
foreach path_end [find_timing_paths -path_delay max -corner slow -from [concat $::axi_inputs $::host_inputs] \
                    -group_path_count $::env(INPUT_PATH_COUNT) -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set slow_cells [hold_cell_delays $path_end]
  set hold_path [lindex [find_timing_paths -path_delay min -corner fast -from $start -to $end -group_path_count 1] 0]
  if {$hold_path eq ""} {
    error "no hold path at FF from [get_full_name $start] to [get_full_name $end]"
  }
  set fast_cells [hold_cell_delays $hold_path]
  set capture [get_property $path_end endpoint_clock_pin]
  puts $out [join [list [dict get $input_class [get_full_name $start]] [get_full_name $start] [get_full_name $end] \
    [format %.2f [get_property $path_end slack]] [format %.2f [get_property $hold_path slack]] \
    [dict size $slow_cells] [format %.2f [sum_values [dict values $slow_cells]]] \
    [dict size $fast_cells] [format %.2f [sum_values [dict values $fast_cells]]] \
    [get_full_name $capture] {*}[reference_offsets $capture]] ,]
}
close $out

# the clock is ideal at placement, so it has no clock figures
if {!$tree_built} {
  exit
}

# registers on core-clock port paths: the capture registers of the inputs and the launching registers of the
# outputs
set port_registers [dict create]
foreach path_end [find_timing_paths -path_delay max -corner slow -from [concat $::axi_inputs $::host_inputs $::core_scan_inputs] \
                    -group_path_count 1000000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_property $path_end endpoint_clock_pin]] 1
}
foreach pin [get_fanin -to [concat $::axi_outputs $::host_outputs $::core_scan_outputs] -flat -startpoints_only] {
  dict set port_registers [get_full_name $pin] 1
}

set out [open $out_dir/${stage}_clock_sinks.csv w]
puts $out "pin,clock,group,late_ss_ps,early_ff_ps,slew_ss_ps,port_register"
foreach row [clock_sinks] {
  lassign $row name clock group leaf late early
  # the database escapes the brackets in its names, the timer does not
  set pin [get_pins $name]
  set name [get_full_name $pin]
  puts $out [format "%s,%s,%s,%.2f,%.2f,%.2f,%d" $name $clock $group $late $early [get_property $pin slew_max] \
    [dict exists $port_registers $name]]
}
close $out

set out [open $out_dir/${stage}_reference.csv w]
puts $out "clock,reference_pin,late_ss_ps,early_ff_ps,mean_ss_ps,mean_ff_ps"
puts $out [format "core_clk,%s,%.2f,%.2f,%.2f,%.2f" [get_full_name $reference] [get_property $reference arrival_max_rise] \
  [get_property $reference arrival_min_rise] [mean_clock_arrival core_clk slow] [mean_clock_arrival core_clk fast]]
close $out
