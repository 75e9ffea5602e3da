source $::env(PROJECT_DIR)/flow/timing_tables.tcl

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set summary [open $::env(REPORTS)/metal_eco.rpt w]

proc microns {value} {
  return [expr {$value / 1000.0}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# start state: every cell's master, place and orientation
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts $summary "start: [dict size $start_cells] cells"

# each macro's gate, found from its clock pin back through single-input buffers (the macro clock buffer and the
# skew buffers of leaf balancing) to the first cell with an enable
set walk_limit [expr {[info exists ::env(WALK_LIMIT)] ? $::env(WALK_LIMIT) : 6}]
set changes {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    continue
  }
  set net [[$macro findITerm clk] getNet]
  set gate NULL
  set walked {}
  for {set depth 0} {$depth <= $walk_limit} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master findMTerm ENA] ne "NULL"} {
      set gate $inst
      break
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {![string match BUF* [$master getName]] || [llength $inputs] != 1} {
      utl::error FLW 976 "[$macro getName]: [$inst getName] ([$master getName]) on its clock path is not a single-input buffer"
    }
    lappend walked "[$inst getName] ([$master getName])"
    set net [[lindex $inputs 0] getNet]
  }
  if {$gate eq "NULL"} {
    utl::error FLW 970 "[$macro getName]: no clock gate within $walk_limit buffers of its clock pin"
  }
  set enable [$gate findITerm ENA]
  set tie_net [$enable getNet]
  set tie [driver_of $tie_net]
  if {$tie eq "NULL" || ![string match TIEHI* [[[$tie getInst] getMaster] getName]] || [llength [$tie_net getITerms]] != 2} {
    utl::error FLW 971 "[$gate getName]: its enable is not a tie-high cell's only load"
  }
  set access_net [[$macro findITerm ce_in] getNet]
  set access [driver_of $access_net]
  if {$access eq "NULL"} {
    utl::error FLW 972 "[$macro getName]: ce_in has no driver"
  }
  lassign [iterm_centre $enable] enable_x enable_y
  lassign [iterm_centre $access] access_x access_y
  lassign [iterm_centre [$macro findITerm ce_in]] pin_x pin_y
  set distance [expr {min(abs($enable_x - $access_x) + abs($enable_y - $access_y), abs($enable_x - $pin_x) + abs($enable_y - $pin_y))}]
  lappend changes [list [$macro getName] $gate $enable $tie_net $access_net $access $distance \
    [format "enable (%.3f %.3f) driver (%.3f %.3f) ce_in (%.3f %.3f)" $enable_x $enable_y $access_x $access_y $pin_x $pin_y] $walked]
}
if {[llength $changes] != 12} {
  utl::error FLW 973 "[llength $changes] macro clock gates found, not 12"
}

# each enable leaves its tie-high cell, which stays in place unloaded, for the net that drives ce_in
foreach change $changes {
  lassign $change macro gate enable tie_net access_net access distance places walked
  $enable disconnect
  $enable connect $access_net
  puts $summary [format "%-16s gate %s, tie %s on %s, access %s from %s %s, new wire about %.1f um" $macro [$gate getName] \
    [[[driver_of $tie_net] getInst] getName] [$tie_net getName] [$access_net getName] [[$access getInst] getName] \
    [[[$access getInst] getMaster] getName] $distance]
  puts $summary "  $macro walked [llength $walked]: [expr {[llength $walked] ? [join $walked {, }] : {none}}]"
  puts $summary "  $macro places $places"
}

set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/tech/rc.tcl

# gating setup at SS and hold at FF of each enable, beside the slack of the macro's ce_in pin
proc pin_slack {pin corner path_delay} {
  set worst ""
  foreach path_end [find_timing_paths -to $pin -path_delay $path_delay -corner $corner -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    utl::error FLW 974 "$pin: no $path_delay path at $corner"
  }
  return $worst
}

proc gating_table {title} {
  global changes summary
  puts $summary "$title"
  puts $summary [format "  %-16s %12s %12s %12s %12s" macro gate_setup gate_hold ce_in_setup ce_in_hold]
  foreach change $changes {
    set macro [lindex $change 0]
    set gate [[lindex $change 1] getName]
    puts $summary [format "  %-16s %9.1f ps %9.1f ps %9.1f ps %9.1f ps" $macro \
      [pin_slack [get_pins $gate/ENA] slow max] [pin_slack [get_pins $gate/ENA] fast min] \
      [pin_slack [get_pins $macro/ce_in] slow max] [pin_slack [get_pins $macro/ce_in] fast min]]
  }
}

estimate_parasitics -placement
gating_table "gating checks before routing (placement estimate of every net)"
puts $summary [format "setup before routing: wns %.1f ps at slow" [worst_slack_at slow max]]
puts $summary [format "hold before routing: wns %.1f ps at fast" [worst_slack_at fast min]]
if {[info exists ::env(PLAN_ONLY)] && $::env(PLAN_ONLY) eq "1"} {
  close $summary
  exit
}

# only the changed nets lose their wires; the fill, the grid, every cell and every clock net's wires stay
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}
puts $summary "clock nets held out of the router's repair: [llength $clock_nets]"
# KEEP_ACCESS_WIRES=1 keeps each access net's wire and has the router add the new connection to it; otherwise
# the access net is routed anew as a whole
set keep_access [expr {[info exists ::env(KEEP_ACCESS_WIRES)] && $::env(KEEP_ACCESS_WIRES) eq "1"}]
global_route -start_incremental
foreach change $changes {
  lassign $change macro gate enable tie_net access_net
  set nets [expr {$keep_access ? [list $tie_net] : [list $tie_net $access_net]}]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  if {$keep_access} {
    $enable disconnect
    $enable connect $access_net
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/metal_eco_drc.rpt -verbose 1
foreach net $clock_nets {
  $net setDoNotTouch 0
}

# the placement against the start
set cells_added 0
set cells_moved 0
set cells_resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr cells_added
    continue
  }
  lassign [dict get $start_cells $name] master location orient
  if {[[$inst getMaster] getName] ne $master} {
    incr cells_resized
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr cells_moved
  }
}
set cells_removed [expr {[dict size $start_cells] - ([llength [$block getInsts]] - $cells_added)}]
puts $summary "cells added $cells_added, removed $cells_removed, resized $cells_resized, moved $cells_moved"
if {$cells_added + $cells_removed + $cells_resized + $cells_moved > 0} {
  utl::error FLW 975 "the metal-only change altered cells"
}

write_db $::env(OUT)/6_final.odb
write_def $::env(OUT)/6_final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $::env(OUT)/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT)/6_final.spef
read_spef -corner slow $::env(OUT)/6_final.spef
read_spef -corner fast $::env(OUT)/6_final.spef
gating_table "gating checks after routing (extracted)"
puts $summary [format "setup: wns %.1f ps at slow, tns %.1f ps" [worst_slack_at slow max] [sta::total_negative_slack -max]]
puts $summary [format "hold: wns %.1f ps at fast, tns %.1f ps" [worst_slack_at fast min] [sta::total_negative_slack -min]]
close $summary
