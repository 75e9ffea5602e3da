proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# clock gate above a clock net, through buffers and inverters
proc gate_above {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return NULL
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      return $inst
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return NULL
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

proc clock_port_above {net} {
  for {set depth 0} {$depth < 48 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return ""
}

# a gate whose enable comes from a tie cell runs free
proc gate_group {gate} {
  if {$gate eq "NULL"} {
    return free
  }
  set enable [[$gate findITerm ENA] getNet]
  if {$enable eq "NULL"} {
    return free
  }
  set driver [net_driver $enable]
  if {$driver ne "NULL" && [string match TIEHI* [[[$driver getInst] getMaster] getName]]} {
    return free
  }
  return gated
}

# every register and macro clock pin: instance/pin, clock port, group, leaf net, late and early arrival
proc clock_sinks {} {
  set block [ord::get_db_block]
  set rows {}
  set gates {}
  set ports {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_clock_gate $inst]} {
      continue
    }
    set is_macro [expr {[$master getType] eq "BLOCK"}]
    if {!$is_macro && ![$master isSequential]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {CLK clk}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set key [$net getName]
      if {![dict exists $gates $key]} {
        dict set gates $key [gate_above $net]
        dict set ports $key [clock_port_above $net]
      }
      set group [expr {$is_macro ? "macro" : [gate_group [dict get $gates $key]]}]
      set pin [sta::db_to_sta_pin $iterm]
      lappend rows [list "[$inst getName]/[[$iterm getMTerm] getName]" [dict get $ports $key] $group $key \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
  }
  return $rows
}

proc write_clock_sinks {file_name} {
  set out [open $file_name w]
  puts $out "pin,clock,group,leaf_net,late_ps,early_ps"
  foreach row [clock_sinks] {
    puts $out [join $row ","]
  }
  close $out
}

proc path_row {path_end} {
  set points [get_property $path_end points]
  set launch [get_property [lindex $points 0] arrival]
  set arrival [get_property $path_end arrival]
  return [format "%s,%s,%.2f,%.2f,%.2f" \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
    [get_property $path_end slack] $arrival [expr {$arrival - $launch}]]
}

# worst setup path of each endpoint, with its data path delay from the launching pin; returns the pin pairs
proc write_worst_paths {file_name count} {
  set out [open $file_name w]
  puts $out "startpoint,endpoint,slack_ps,arrival_ps,path_delay_ps"
  set pairs {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    puts $out [path_row $path_end]
    lappend pairs [list [get_property $path_end startpoint] [get_property $path_end endpoint]]
  }
  close $out
  return $pairs
}

# the same pin pairs timed again, under whatever parasitics are loaded now
proc write_paths_of_pairs {file_name pairs} {
  set out [open $file_name w]
  puts $out "startpoint,endpoint,slack_ps,arrival_ps,path_delay_ps"
  foreach pair $pairs {
    lassign $pair start end
    foreach path_end [find_timing_paths -path_delay max -through $start -to $end -group_path_count 1] {
      puts $out [path_row $path_end]
    }
  }
  close $out
}

proc write_endpoint_slacks {file_name} {
  set out [open $file_name w]
  puts $out "endpoint,setup_ps,hold_ps"
  set setup [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    dict set setup [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
  }
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set setup_slack [expr {[dict exists $setup $endpoint] ? [dict get $setup $endpoint] : ""}]
    puts $out [format "%s,%s,%.2f" $endpoint $setup_slack [get_property $path_end slack]]
    dict unset setup $endpoint
  }
  dict for {endpoint slack} $setup {
    puts $out [format "%s,%.2f," $endpoint $slack]
  }
  close $out
}

# cells by the step that added them, from the names that the tools give
proc cell_roles {} {
  set roles [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    if {[regexp {^clock_(root|h[0-9]+|tap)} $name] || [regexp {^(clkbuf|clkinv|clkload|cts_|skew_|macro_clock_buf)} $name]} {
      set role clock_buffer
    } elseif {[string match SDFH* $master]} {
      set role scan_flop
    } elseif {[string match hold_scan* $name]} {
      set role hold_scan
    } elseif {[string match hold_macro* $name]} {
      set role hold_macro
    } elseif {[string match hold* $name]} {
      set role hold_functional
    } elseif {[regexp {^(rebuffer|split|wire|max_cap|max_length|place|input|output|repair)} $name] && [regexp {^(BUF|HB|INV)} $master]} {
      set role repair_buffer
    } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
      set role macro
    } else {
      set role other
    }
    dict incr roles $role
  }
  return $roles
}

proc vt_share {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    incr total
    if {[string match *_SL $master]} {
      incr slvt
    }
  }
  return [expr {$total ? 100.0 * $slvt / $total : 0.0}]
}

# hold repair with the technology set-up's hold cell as the only buffer
proc repair_hold {hold_cell margin {setup_margin ""}} {
  set blocked {}
  foreach cell [get_lib_cells -filter "is_buffer == 1" */*] {
    if {![get_property $cell dont_use] && [get_name $cell] ne $hold_cell} {
      lappend blocked $cell
    }
  }
  set_dont_use $blocked
  if {$setup_margin eq ""} {
    repair_timing -hold -hold_margin $margin -verbose
  } else {
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -verbose
  }
  unset_dont_use $blocked
}

proc scan_input_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend pins [$inst findITerm SI]
    }
  }
  return $pins
}

proc macro_input_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ne "CLOCK"
          && [[$iterm getMTerm] getName] ni {clk CLK}} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# one hold cell in front of the pins of one instance on a net that are below the margin, for those pins
# alone, so that the driver's other loads never see it. the cell goes beside the instance, because its weak
# output cannot drive the wire between two macros. the script re-times the design between rounds. a pin
# with less setup slack than the floor is left to the router's own repair, which keeps setup
proc repair_pin_hold {pins hold_cell margin setup_floor name retime} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set total 0
  for {set round 1} {$round <= 8} {incr round} {
    set short [dict create]
    foreach iterm $pins {
      set pin [sta::db_to_sta_pin $iterm]
      set slack [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < $margin
          && (![string is double -strict $setup] || $setup >= $setup_floor)} {
        dict lappend short [list [[$iterm getNet] getName] [[$iterm getInst] getName]] $iterm
      }
    }
    puts "$name round $round: [dict size $short] pin groups below $margin ps"
    if {[dict size $short] == 0} {
      break
    }
    dict for {key iterms} $short {
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          set box [[$iterm getInst] getBBox]
          set x [$box xMin]
          set y [$box yMin]
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $iterms]
      insert_buffer -buffer_cell $hold_cell -load_pins [lmap iterm $iterms {sta::db_to_sta_pin $iterm}] \
        -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
        -buffer_name $name -net_name ${name}_net
    }
    incr total [dict size $short]
    uplevel #0 $retime
  }
  puts "$name: $total hold cells"
  return $total
}

# scan inputs and macro inputs first, each by its own name, then whatever still misses; the setup floor is
# the stage's setup margin and about one hold cell at SS (110 ps). With HOLD_KEEPS_SETUP_MARGIN at 1, the last
# pass also leaves every path the stage's setup margin, where by default it may take setup slack down to zero
proc repair_all_hold {hold_cell stage retime} {
  set margin $::hold_margin($stage)
  set setup_floor [expr {$::setup_margin($stage) + 110}]
  repair_pin_hold [scan_input_pins] $hold_cell $margin $setup_floor hold_scan $retime
  repair_pin_hold [macro_input_pins] $hold_cell $margin $setup_floor hold_macro $retime
  if {[info exists ::env(HOLD_KEEPS_SETUP_MARGIN)] && $::env(HOLD_KEEPS_SETUP_MARGIN)} {
    repair_hold $hold_cell $margin $::setup_margin($stage)
  } else {
    repair_hold $hold_cell $margin
  }
}

proc worst_slack_at {corner path_delay} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $path_delay -corner $corner -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc write_summary {file_name} {
  set out [open $file_name w]
  puts $out [format "setup wns %.1f ps at slow, tns %.1f ps" [worst_slack_at slow max] [sta::total_negative_slack -max]]
  puts $out [format "hold wns %.1f ps at fast, %.1f ps at slow, tns %.1f ps" [worst_slack_at fast min] \
    [worst_slack_at slow min] [sta::total_negative_slack -min]]
  puts $out [format "slvt share %.1f %%" [vt_share]]
  dict for {role count} [cell_roles] {
    puts $out [format "%-14s %7d" $role $count]
  }
  close $out
}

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
