foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)

# the views that pick their reference registers on the extracted tree read the parasitics first
set reference_after_parasitics $::env(VIEW_REFERENCE_AFTER_PARASITICS)
if {$reference_after_parasitics} {
  read_spef $::env(SPEF)
}

# the chip's tree drives the clock pins, so the board's driving cell is skipped while the constraints are
# read, as in the hand-off SDC
rename set_driving_cell board_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(SDC)
rename set_driving_cell {}
rename board_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# each clock's reference register, as the hand-off SDC names it
set handoff [open $::env(HANDOFF_SDC)]
set references [dict create]
foreach line [split [read $handoff] \n] {
  if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references $clock $pin 1
  }
}
close $handoff
set clocks [lsort [dict keys $references]]
if {[llength $clocks] == 0} {
  error "no reference register in $::env(HANDOFF_SDC)"
}
foreach clock $clocks {
  if {[dict size [dict get $references $clock]] != 1} {
    error "$clock has several reference registers in $::env(HANDOFF_SDC): [dict keys [dict get $references $clock]]"
  }
}

# the hand-off SDC is resolved at SS, before the parasitics are read or after them as above, so this session
# must choose the same registers there, or the views are not of this database and these constraints
set corner $::env(CORNER)
if {$corner eq "slow"} {
  foreach clock $clocks {
    set chosen [get_full_name [lindex [at_mean_arrival $clock] 3]]
    set named [lindex [dict keys [dict get $references $clock]] 0]
    if {$chosen ne $named} {
      error "$clock: the constraints choose $chosen here, the hand-off SDC names $named"
    }
  }
}

if {!$reference_after_parasitics} {
  read_spef $::env(SPEF)
}

# the clock pin's earliest and latest sink in the Liberty view, rising edge, ideal edge at the pin
proc tree_path {text clock type} {
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} {
    error "no pin $clock in $::env(VIEW_LIB)"
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  set group [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
  set pattern "timing_type : $type;"
  append pattern {\s*cell_rise\([^)]*\)\s*\{\s*values\("([-0-9.e]+)}
  if {![regexp $pattern $group -> value]} {
    error "no $type rise table at $clock in $::env(VIEW_LIB)"
  }
  return $value
}

set view [open $::env(VIEW_LIB)]
set view_text [read $view]
close $view

set out [open $::env(OUT) w]
puts $out "clock,corner,reference_register,late_ps,early_ps,liberty_earliest_ps,liberty_latest_ps"
foreach clock $clocks {
  set name [lindex [dict keys [dict get $references $clock]] 0]
  set pin [get_pins $name]
  puts $out [format "%s,%s,%s,%.2f,%.2f,%s,%s" $clock $corner $name \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
    [tree_path $view_text $clock min_clock_tree_path] [tree_path $view_text $clock max_clock_tree_path]]
}
close $out
