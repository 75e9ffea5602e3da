source $::env(PROJECT_DIR)/flow/timing_tables.tcl

# clock pins of the registers that capture from the ports that CLOCK_INPUT_PORTS names
proc input_port_registers {} {
  set pins [dict create]
  if {![info exists ::env(CLOCK_INPUT_PORTS)] || $::env(CLOCK_INPUT_PORTS) eq ""} {
    return $pins
  }
  set ports [get_ports -quiet -filter "direction == input" [split $::env(CLOCK_INPUT_PORTS) :]]
  if {[llength $ports] == 0} {
    utl::error FLW 952 "CLOCK_INPUT_PORTS ($::env(CLOCK_INPUT_PORTS)) names no input port"
  }
  foreach pin [get_fanout -from $ports -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_sequential]} {
      dict set pins "[get_full_name $cell]/CLK" 1
    }
  }
  return $pins
}

# leaf nets whose sinks come more than the window early against the latest register of their clock get a
# buffer in front of their sinks; the script re-times the design between rounds. A register that captures
# from an input port stays off that buffer while it lies within CLOCK_PORT_WINDOW of the mean arrival, because
# every ps of delay on its clock comes back as hold cells at FF that cost more than that at SS
proc balance_leaves {rounds retime} {
  set block [ord::get_db_block]
  set port_registers [input_port_registers]
  for {set round 1} {$round <= $rounds} {incr round} {
    set register_arrivals [dict create]
    set leaves [dict create]
    foreach row [clock_sinks] {
      lassign $row pin clock group leaf late early
      if {$group ne "macro"} {
        dict lappend register_arrivals $clock $late
      }
      dict lappend leaves $leaf $row
    }
    set targets [dict map {clock values} $register_arrivals {
      expr {[lindex [lsort -real $values] end] - $::env(CLOCK_SKEW_WINDOW)}
    }]
    set means [dict map {clock values} $register_arrivals {
      expr {[tcl::mathop::+ {*}$values] / [llength $values]}
    }]
    set inserted 0
    set kept 0
    dict for {leaf rows} $leaves {
      set sum 0.0
      foreach row $rows {
        set sum [expr {$sum + [lindex $row 4]}]
      }
      set clock [lindex $rows 0 1]
      if {[dict get $targets $clock] - $sum / [llength $rows] < $::env(CLOCK_SKEW_STEP)} {
        continue
      }
      set pins {}
      foreach row $rows {
        lassign $row pin - - - late
        if {[dict exists $port_registers $pin] && $late >= [dict get $means $clock] - $::env(CLOCK_PORT_WINDOW)} {
          incr kept
          continue
        }
        lassign [split $pin /] inst_name pin_name
        lappend pins [sta::db_to_sta_pin [[$block findInst $inst_name] findITerm $pin_name]]
      }
      if {[llength $pins] == 0} {
        continue
      }
      insert_buffer -buffer_cell $::env(CLOCK_SKEW_BUFFER) -load_pins $pins -buffer_name skew_buf -net_name skew_net
      incr inserted
    }
    puts "skew round $round: $inserted leaf nets delayed, $kept input port registers left on their leaves"
    if {$inserted == 0} {
      return
    }
    uplevel #0 $retime
  }
}

# a net of the tree builder whose driver and a sink lie on opposite sides of a macro, both within its span
# across, is routed round the macro. such sinks move to a copy of the driving buffer on their side, driven by
# the same parent net, so the tree keeps its depth
proc split_leaves_at_macros {report_file} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros [$inst getBBox]
    }
  }
  set out [open $report_file w]
  puts $out "leaf_net,macro_side,sinks_moved,new_buffer,x_um,y_um"
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver NULL
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[[$iterm getInst] getMaster] isSequential]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]] || [llength $sinks] < 2} {
      continue
    }
    lassign [$driver getAvgXY] - driver_x driver_y
    set groups [dict create]
    foreach sink $sinks {
      lassign [$sink getAvgXY] - x y
      foreach box $macros {
        set across_x [expr {$y > [$box yMin] && $y < [$box yMax] && $driver_y > [$box yMin] && $driver_y < [$box yMax]
                            && min($x, $driver_x) < [$box xMin] && max($x, $driver_x) > [$box xMax]}]
        set across_y [expr {$x > [$box xMin] && $x < [$box xMax] && $driver_x > [$box xMin] && $driver_x < [$box xMax]
                            && min($y, $driver_y) < [$box yMin] && max($y, $driver_y) > [$box yMax]}]
        if {$across_x || $across_y} {
          set side [expr {$across_x ? ($x < $driver_x ? "west" : "east") : ($y < $driver_y ? "south" : "north")}]
          dict lappend groups "[$box xMin]_[$box yMin]_$side" $sink
          break
        }
      }
    }
    set driver_inst [$driver getInst]
    set parent [[$driver_inst findITerm A] getNet]
    dict for {key members} $groups {
      set sum_x 0
      set sum_y 0
      foreach sink $members {
        lassign [$sink getAvgXY] - x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $members]}]
      set y [expr {$sum_y / [llength $members]}]
      set name "[$driver_inst getName]_side$split"
      set buffer [odb::dbInst_create $block [$driver_inst getMaster] $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $parent
      set leaf [odb::dbNet_create $block "[$net getName]_side$split"]
      $leaf setSigType CLOCK
      [$buffer findITerm Y] connect $leaf
      foreach sink $members {
        $sink disconnect
        $sink connect $leaf
      }
      puts $out [format "%s,%s,%d,%s,%.2f,%.2f" [$net getName] [lindex [split $key _] end] [llength $members] $name \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr split
    }
  }
  close $out
  puts "leaf nets split at macros: $split new leaf buffers"
  return $split
}

# the tree builder may leave a buffer that drives other clock buffers well off the middle of its loads, so
# that one branch takes a long wire and sets the latest sink; each such buffer moves to the centroid of its
# loads, and the next detailed placement legalizes it
proc centre_tree_buffers {report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set out [open $report_file w]
  puts $out "buffer,loads,from_x_um,from_y_um,to_x_um,to_y_um"
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set loads 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] - x y
      incr sum_x $x
      incr sum_y $y
      incr loads
      if {[string match clkbuf_* [[$iterm getInst] getName]]} {
        incr buffers
      }
    }
    if {$buffers == 0 || $buffers != $loads} {
      continue
    }
    lassign [$inst getLocation] from_x from_y
    set master [$inst getMaster]
    set x [expr {$sum_x / $loads - [$master getWidth] / 2}]
    set y [expr {$sum_y / $loads - [$master getHeight] / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts $out [format "%s,%d,%.2f,%.2f,%.2f,%.2f" [$inst getName] $loads [expr {double($from_x) / $dbu}] \
      [expr {double($from_y) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr moved
  }
  close $out
  puts "clock buffers moved to the centroid of their loads: $moved"
  return $moved
}
