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
