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
