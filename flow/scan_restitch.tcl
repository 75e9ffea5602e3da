set block [ord::get_db_block]
set core_chains $::env(SCAN_CHAINS_CORE)

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# what drives a D pin, through buffers and inverters
proc flop_source {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return {none {}}
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      return [list flop $inst]
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      return {logic {}}
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {logic {}}
}

# scan flops by domain and leaf
set domain_flops [dict create core_clk {} ring_clk {}]
set domain_of [dict create]
set ::scan_leaf_of [dict create]
set ::scan_gate_of [dict create]
set gates [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  set leaf_name [$leaf getName]
  if {![dict exists $gates $leaf_name]} {
    set gate [gate_above $leaf]
    dict set gates $leaf_name [list [clock_port_above $leaf] [expr {$gate eq "NULL" ? "" : [$gate getName]}]]
  }
  lassign [dict get $gates $leaf_name] domain gate_name
  if {![dict exists $domain_flops $domain]} {
    utl::error FLW 961 "[$inst getName]: clock traced to '$domain', not core_clk or ring_clk"
  }
  dict lappend domain_flops $domain $inst
  dict set domain_of $inst $domain
  dict set ::scan_leaf_of $inst $leaf_name
  dict set ::scan_gate_of $inst $gate_name
}

# first stages of synchronizers: fed by the other domain or by a reset pin
set first_stage [dict create]
foreach inst [dict keys $domain_of] {
  lassign [flop_source [[$inst findITerm D] getNet]] kind source
  if {$kind eq "flop" && [dict get $domain_of $source] ne [dict get $domain_of $inst]} {
    dict set first_stage $inst 1
  } elseif {$kind eq "port" && [string match *rst_n $source]} {
    dict set first_stage $inst 1
  }
}

# leaf groups and their centres
proc leaf_groups {flops} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [dict get $::scan_leaf_of $inst] $inst
  }
  set entries {}
  dict for {leaf members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [centre_of $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    lappend entries [list $members [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  return $entries
}

# leaf groups up the west half of a strip and down its east half, so both chain ends face the south pins
proc chain_order {flops} {
  set by_x [lsort -integer -index 1 [leaf_groups $flops]]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach group [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]] {
    set members [lmap inst [lindex $group 0] {list $inst {*}[centre_of $inst]}]
    lappend order {*}[lmap entry [lsort -integer -index 2 $members] {lindex $entry 0}]
  }
  foreach group [lsort -integer -decreasing -index 2 [lrange $by_x $half end]] {
    set members [lmap inst [lindex $group 0] {list $inst {*}[centre_of $inst]}]
    lappend order {*}[lmap entry [lsort -integer -decreasing -index 2 $members] {lindex $entry 0}]
  }
  return $order
}

# core flops leaf by leaf from west to east, cut into strips of equal length
set core_sequence {}
foreach group [lsort -integer -index 1 [leaf_groups [dict get $domain_flops core_clk]]] {
  lappend core_sequence {*}[lindex $group 0]
}
set chains {}
set total [llength $core_sequence]
for {set i 0} {$i < $core_chains} {incr i} {
  set first [expr {$i * $total / $core_chains}]
  set last [expr {($i + 1) * $total / $core_chains - 1}]
  lappend chains [chain_order [lrange $core_sequence $first $last]]
}
lappend chains [chain_order [dict get $domain_flops ring_clk]]

# never end on a synchronizer's first stage
set ordered {}
set index 0
foreach order $chains {
  set last [expr {[llength $order] - 1}]
  for {set k $last} {$k >= 0 && [dict exists $first_stage [lindex $order $k]]} {incr k -1} {}
  if {$k < 0} {
    utl::error FLW 962 "scan chain $index holds only synchronizer first stages"
  }
  if {$k != $last} {
    set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]
  }
  lappend ordered $order
  incr index
}
set chains $ordered

# chain head past the port buffers
proc head_net {port} {
  set net [$port getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next NULL
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[is_repeater $inst]} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal]} {
            set next [$term getNet]
          }
        }
      }
    }
    set net $next
  }
  utl::error FLW 963 "no scan flop found behind [$port getName]"
}

# chain tail before the port buffers
proc tail_sink {port} {
  set sink $port
  set net [$port getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      return $sink
    }
    if {![is_repeater $inst]} {
      break
    }

    # a repeater whose output also feeds logic keeps its input, and the chain is joined after it
    if {[llength [loads_of $net]] + [llength [$net getBTerms]] > 1} {
      return $sink
    }
    set sink [lindex [signal_inputs $inst] 0]
    set net [$sink getNet]
  }
  utl::error FLW 964 "no scan flop found before [$port getName]"
}

proc qn_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_QN"]
    $iterm connect $net
  }
  return $net
}

# neighbours on one leaf or gate
proc shared_pairs {order} {
  set leaf 0
  set gate 0
  for {set k 1} {$k < [llength $order]} {incr k} {
    set previous [lindex $order [expr {$k - 1}]]
    set inst [lindex $order $k]
    if {[dict get $::scan_leaf_of $previous] eq [dict get $::scan_leaf_of $inst]} {
      incr leaf
    }
    if {[dict get $::scan_gate_of $previous] eq [dict get $::scan_gate_of $inst]} {
      incr gate
    }
  }
  return [list $leaf $gate]
}

# placement stitch, for the report
proc next_in_chain {net depth} {
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
  }
  if {$depth > 0} {
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            set found [next_in_chain [$term getNet] [expr {$depth - 1}]]
            if {$found ne ""} {
              return $found
            }
          }
        }
      }
    }
  }
  return ""
}

proc placed_order {port} {
  set order {}
  set net [head_net $port]
  while {[llength $order] <= 2000} {
    set next [next_in_chain $net 6]
    if {$next eq ""} {
      break
    }
    lappend order $next
    set net [[$next findITerm QN] getNet]
  }
  return $order
}

set before_leaf 0
set before_gate 0
set before_pairs 0
for {set index 0} {$index < [llength $chains]} {incr index} {
  set order [placed_order [$block findBTerm "scan_in\[$index\]"]]
  lassign [shared_pairs $order] leaf gate
  incr before_leaf $leaf
  incr before_gate $gate
  incr before_pairs [expr {max(0, [llength $order] - 1)}]
}

# ends of every chain are found before any SI pin is moved
set heads {}
set tails {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 965 "scan ports of chain $index not found"
  }
  lappend heads [head_net $scan_in]
  lappend tails [tail_sink $scan_out]
}

set old_nets [dict create]
foreach inst [dict keys $domain_of] {
  set si [$inst findITerm SI]
  set net [$si getNet]
  if {$net ne "NULL"} {
    dict set old_nets [$net getName] $net
    $si disconnect
  }
}

# stitch
set report [open $::env(REPORTS_DIR)/4_cts_scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s %12s  %s" chain domain length shared_leaf "first / last"]
set all_leaf 0
set all_gate 0
set all_pairs 0
for {set index 0} {$index < [llength $chains]} {incr index} {
  set order [lindex $chains $index]
  set previous [lindex $heads $index]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [qn_net $inst]
  }
  set sink [lindex $tails $index]
  set old_net [$sink getNet]
  if {$old_net ne "NULL"} {
    dict set old_nets [$old_net getName] $old_net
  }
  $sink disconnect
  $sink connect $previous

  lassign [shared_pairs $order] leaf gate
  incr all_leaf $leaf
  incr all_gate $gate
  incr all_pairs [expr {[llength $order] - 1}]
  set domain [expr {$index < $core_chains ? "core_clk" : "ring_clk"}]
  puts $report [format "%-6d %-9s %7d %12d  %s / %s" $index $domain [llength $order] $leaf \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
puts $report "neighbour pairs $all_pairs: on one leaf net $all_leaf, under one gate copy $all_gate"
puts $report "placement stitch: on one leaf net $before_leaf, under one gate copy $before_gate of $before_pairs"
close $report

# repeaters left without loads
set removed 0
set pending [dict keys $old_nets]
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [loads_of $net]] > 0} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
    continue
  }
  set inst [$driver getInst]
  set input_nets [lmap iterm [signal_inputs $inst] {[$iterm getNet] getName}]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  lappend pending {*}$input_nets
}
puts "scan chains stitched again after the tree: $all_leaf of $all_pairs neighbour pairs on one leaf net\
  (placement stitch $before_leaf), $removed buffers of the old stitch removed"
