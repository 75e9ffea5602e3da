# DEF, netlist, timing and cell summary of a saved stage

set stage $::env(STAGE)
set results $::env(RESULTS)
set reports $::env(REPORTS)

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $results/$stage.odb

write_def $results/$stage.def
write_verilog -remove_cells {TAPCELL*} $results/$stage.v

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area_um2 {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

# cells by kind
set kinds {macro 0 flop 0 clock_gate 0 tap 0 tie 0 buffer 0 inverter 0 logic 0}
set areas $kinds
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set kind macro
  } elseif {[regexp {^(SDF|DFF)} $name]} {
    set kind flop
  } elseif {[string match ICG* $name]} {
    set kind clock_gate
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[string match TIE* $name]} {
    set kind tie
  } elseif {[regexp {^(BUF|HB)} $name]} {
    set kind buffer
  } elseif {[string match INV* $name]} {
    set kind inverter
  } else {
    set kind logic
  }
  dict incr kinds $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set total_area 0.0
set total_cells 0
dict for {kind count} $kinds {
  set total_area [expr {$total_area + [dict get $areas $kind]}]
  incr total_cells $count
}
set core_area [area_um2 [$block getCoreArea]]

set summary [open $reports/${stage}_summary.rpt w]
puts $summary [format "core %.3f x %.3f um" [expr {double([[$block getCoreArea] dx]) / $dbu}] \
  [expr {double([[$block getCoreArea] dy]) / $dbu}]]
puts $summary [format "utilization %.1f %%" [expr {100.0 * $total_area / $core_area}]]
puts $summary [format "cells %d (%d without taps and macros)" $total_cells \
  [expr {$total_cells - [dict get $kinds tap] - [dict get $kinds macro]}]]
dict for {kind count} $kinds {
  puts $summary [format "  %-11s %7d %10.1f um2" $kind $count [dict get $areas $kind]]
}

# timing at the slow corner with 5% OCV
if {$stage ne "2_floorplan"} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  read_sdc $::env(SDC)
  source $::env(RC_FILE)
  estimate_parasitics -placement
  puts $summary [format "wns %.1f ps" [sta::worst_slack -max]]
  puts $summary [format "tns %.1f ps" [sta::total_negative_slack -max]]
  report_checks -path_delay max -group_path_count 50 -sort_by_slack -format end > $reports/${stage}_endpoints.rpt
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} > $reports/${stage}_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.rpt
}
close $summary
