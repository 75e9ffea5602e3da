# runs before the floorplan, which reads DIE_AREA and CORE_AREA set here

# the floorplan step's timing repair does not bar the don't-use cells by itself
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# cells, each flip-flop at its scan twin's area
set cell_area 0.0
set macro_area 0.0
set flops 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flops
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  incr cells
}

set buffer_area $::env(CORE_BUFFER_AREA_UM2)

set site NULL
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [master_area $tap_master]

set target $::env(CORE_UTILIZATION_TARGET)
set aspect $::env(CORE_ASPECT_TARGET)

# taps depend on the outline, so the size is iterated, with a tap every 25 um of row and an end cap a row
set core_area [expr {($cell_area + $buffer_area + $macro_area) / $target}]
for {set i 0} {$i < 5} {incr i} {
  set width [expr {sqrt($core_area * $aspect)}]
  set height [expr {$core_area / $width}]
  set rows [expr {int(ceil($height / $row_height))}]
  set taps [expr {int($rows * ($width / 25.0 + 1))}]
  set core_area [expr {($cell_area + $buffer_area + $macro_area + $taps * $tap_area) / $target}]
}

set width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set height [expr {ceil($core_area / $width / $row_height) * $row_height}]
set derived "derived"
if {[info exists ::env(CORE_WIDTH_UM)] && [info exists ::env(CORE_HEIGHT_UM)]} {
  set width $::env(CORE_WIDTH_UM)
  set height $::env(CORE_HEIGHT_UM)
  set derived "fixed in the settings"
}
set margin $::env(CORE_MARGIN_UM)

set lines {}
lappend lines [format "cells            %7d, %6d of them flip-flops counted as scan flip-flops" $cells $flops]
lappend lines [format "cell area        %10.1f um2" $cell_area]
lappend lines [format "buffer allowance %10.1f um2" $buffer_area]
lappend lines [format "taps             %10.1f um2 (about %d)" [expr {$taps * $tap_area}] $taps]
lappend lines [format "macros           %10.1f um2" $macro_area]
lappend lines [format "sum / %.2f       %10.1f um2" $target $core_area]
lappend lines [format "core (%s)  %.3f x %.3f um, aspect %.2f" $derived $width $height [expr {$width / $height}]]
lappend lines [format "utilization      %6.1f %% with the allowance, %.1f %% without" \
  [expr {100.0 * ($cell_area + $buffer_area + $macro_area + $taps * $tap_area) / ($width * $height)}] \
  [expr {100.0 * ($cell_area + $macro_area + $taps * $tap_area) / ($width * $height)}]]
set report [open $::env(REPORTS_DIR)/core_size.rpt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
unset -nocomplain ::env(CORE_UTILIZATION)
