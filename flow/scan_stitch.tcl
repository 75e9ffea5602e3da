set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains $::env(SCAN_CHAINS_CORE)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# clock root of a net: through buffers, inverters and clock gates up to a port
proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength [input_of $inst]] == 1} {
      set net [[lindex [input_of $inst] 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# what drives a D pin, through buffers and inverters
proc data_source {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {none {}}
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
    if {[llength [input_of $inst]] != 1} {
      return {logic {}}
    }
    set net [[lindex [input_of $inst] 0] getNet]
  }
  return {logic {}}
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops by domain
set domain_flops [dict create core_clk {} ring_clk {}]
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domain_flops $root]} {
    utl::error FLW 931 "[$inst getName]: clock traced to '$root', not core_clk or ring_clk"
  }
  dict lappend domain_flops $root $inst
  dict set domain_of $inst $root
}

# first stages of synchronizers: fed by the other domain or by a reset pin
set first_stage [dict create]
foreach inst [dict keys $domain_of] {
  lassign [data_source [[$inst findITerm D] getNet]] kind source
  if {$kind eq "flop" && [dict get $domain_of $source] ne [dict get $domain_of $inst]} {
    dict set first_stage $inst 1
  } elseif {$kind eq "port" && [string match *rst_n $source]} {
    dict set first_stage $inst 1
  }
}
puts "synchronizer first stages: [dict size $first_stage]"

# up the west half of a strip and down the east half, so both ends face the south pins
proc strip_order {flops} {
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[centre $inst]}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $west $east] {lindex $entry 0}]
}

proc split_by_x {flops count} {
  set by_x [lmap entry [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[centre $inst]}]] {lindex $entry 0}]
  set strips {}
  set total [llength $by_x]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend strips [lrange $by_x $first $last]
  }
  return $strips
}

# chains 0 to 14 in strips of core_clk flops, chain 15 for ring_clk
set chains [split_by_x [dict get $domain_flops core_clk] $core_chains]
lappend chains [dict get $domain_flops ring_clk]

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# the tie or buffer that held a scan output low goes once nothing reads it
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [driver_of $net]
    if {$loads > 0 || $driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set inputs [input_of $inst]
    if {![regexp {^(TIELO|TIEHI|BUF)} [[$inst getMaster] getName]]} {
      return
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s  %s" chain domain length "first / last"]
set index 0
foreach strip $chains {
  set order [strip_order $strip]
  if {[llength $order] == 0} {
    utl::error FLW 932 "scan chain $index is empty"
  }

  # never end on a synchronizer's first stage
  set last [expr {[llength $order] - 1}]
  for {set k $last} {$k >= 0 && [dict exists $first_stage [lindex $order $k]]} {incr k -1} {}
  if {$k < 0} {
    utl::error FLW 933 "scan chain $index holds only synchronizer first stages"
  }
  if {$k != $last} {
    set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]
  }

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 934 "scan ports of chain $index not found"
  }
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $in_net
  }

  set previous $in_net
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [net_of [$inst findITerm QN]]
  }

  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL"} {
    remove_dangling $old_net
  }
  $scan_out connect $previous

  set domain [expr {$index < $core_chains ? "core_clk" : "ring_clk"}]
  puts $report [format "%-6d %-9s %7d  %s / %s" $index $domain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr index
}
close $report
puts "scan chains stitched: $index"
