# where a macro grid's strap reaches down to a core strap, both grids place an M6-M7 via on the same crossing and
# the smaller one's cuts stand 8 nm from the larger one's (V6 spacing is 45 nm); a via that lies inside another via
# of its net between the same layers adds no connection, so it is removed
proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
}

set block [ord::get_db_block]
set bucket [expr {10 * [$block getDbUnitsPerMicron]}]
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lappend vias [list $box [via_layers $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [expr {wide([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]]
      }
    }
  }

  # larger vias first, each filed under every bucket it covers
  set grid [dict create]
  foreach via [lsort -integer -decreasing -index 6 $vias] {
    lassign $via box layers x0 y0 x1 y1
    set inside 0
    set key "$layers [expr {$x0 / $bucket}] [expr {$y0 / $bucket}]"
    if {[dict exists $grid $key]} {
      foreach other [dict get $grid $key] {
        lassign $other other_x0 other_y0 other_x1 other_y1
        if {$x0 >= $other_x0 && $y0 >= $other_y0 && $x1 <= $other_x1 && $y1 <= $other_y1} {
          set inside 1
          break
        }
      }
    }
    if {$inside} {
      odb::dbSBox_destroy $box
      incr removed
      continue
    }
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
      for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
        dict lappend grid "$layers $bx $by" [list $x0 $y0 $x1 $y1]
      }
    }
  }
}
puts "supply vias inside another via removed: $removed"

# every supply pin must reach the M9 pins, a cut-off island stops the flow here
foreach net {VDD VSS} {
  check_power_grid -floorplanning -net $net -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}
