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
set db [ord::get_db]

source $::env(PROJECT_DIR)/flow/clock_cells.tcl
reserve_clock_cells

# release 1.1 changes the next state of apply_seen, the run table state, the copy clock gate's enable and
# ring read data bit 5, and adds five registers; releases 1.6 and 1.7 change the staging clock gates' enables,
# REFUSED and two bits of the ring's output register. scripts/eco_patch.py finds them by comparing the two
# synthesized netlists; here their old cones are removed and the new ones built, with every other cell locked
source $::env(ECO_DATA)
set summary [open $::env(REPORTS)/function_eco.rpt w]
# the prefix of the new cells and nets, which differs from an earlier ECO's on the same database
set eco_prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco_"}]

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

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc driver_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 980 "[$inst getName] has no output"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 981 "instance $name not found in the database"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 982 "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 983 "no master $name"
  }
  return $master
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the database before the change
set start_cells [dict create]
set fillers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $::env(FILL_CELLS)} {
    lappend fillers [list [$inst getName] $master [$inst getLocation] [$inst getOrient]]
  } else {
    dict set start_cells [$inst getName] [list $master [$inst getLocation]]
  }
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
puts $summary "start: [dict size $start_cells] cells, [llength $fillers] fill and decap cells"

remove_fillers
global_route -start_incremental

# clock gates that the tree copied share the enable net of the one that synthesis wrote
set endpoint_pins {}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin net age
  if {$age ne "old"} {
    continue
  }
  set iterm [find_iterm [find_inst $name] $pin]
  set old_net [$iterm getNet]
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && $old_net ne "NULL"} {
    foreach load [$old_net getITerms] {
      if {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq $pin && [string match ICG* [[[$load getInst] getMaster] getName]]} {
        lappend endpoint_pins [list $load $net]
      }
    }
  } else {
    lappend endpoint_pins [list $iterm $net]
  }
}

# old cones: a cell whose every load is a changed endpoint or another cell of the cone goes
set dropped [dict create]
foreach entry $endpoint_pins {
  dict set dropped [lindex $entry 0] 1
}
set removed [dict create]
set grown 1
while {$grown} {
  set grown 0
  foreach entry [dict keys $dropped] {
    set net [$entry getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $removed [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
      continue
    }
    set loads_gone 1
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      if {[llength [[$output getNet] getBTerms]] > 0} {
        set loads_gone 0
      }
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && ![dict exists $dropped $load]} {
          set loads_gone 0
        }
      }
    }
    if {$loads_gone} {
      dict set removed [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          dict set dropped $input 1
        }
      }
      set grown 1
    }
  }
}

# nets whose pins change are routed again
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

foreach entry $endpoint_pins {
  set iterm [lindex $entry 0]
  touch [$iterm getNet]
  $iterm disconnect
}
dict for {name inst} $removed {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}
puts $summary "removed: [dict size $removed] cells of the old cones"
foreach name [lsort [dict keys $removed]] {
  puts $summary "  removed $name"
}

# nets of the new cones; leaves are existing register outputs, macro outputs and ports
set eco_net [dict create]
proc new_net {name} {
  if {![dict exists $::eco_net $name]} {
    set net [odb::dbNet_create [ord::get_db_block] "$::eco_prefix$name"]
    if {$net eq "NULL"} {
      utl::error FLW 984 "net $::eco_prefix$name exists already"
    }
    dict set ::eco_net $name $net
  }
  return [dict get $::eco_net $name]
}

set new_register_qn [dict create]
foreach register $eco_new_registers {
  lassign $register name master connections
  dict set new_register_qn $name [dict get $connections QN]
}

set leaf_net [dict create]
foreach leaf $eco_leaves {
  lassign $leaf name kind where pin
  switch $kind {
    port {
      set bterm [$block findBTerm $where]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 985 "port $where not found"
      }
      # behind the port's input buffer, so that no new cell meets the pin unbuffered
      set net [$bterm getNet]
      set loads [signal_loads $net]
      while {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[driver_output [[lindex $loads 0] getInst]] getNet]
        set loads [signal_loads $net]
      }
      dict set leaf_net $name $net
    }
    pin {
      set iterm [find_iterm [find_inst $where] $pin]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [new_net $name]
      }
      dict set leaf_net $name [$iterm getNet]
      touch [$iterm getNet]
    }
    new {
      dict set leaf_net $name [new_net [dict get $new_register_qn $where]]
    }
    default {
      utl::error FLW 986 "leaf $name of unknown kind $kind"
    }
  }
}

proc cone_net {name} {
  if {[dict exists $::leaf_net $name]} {
    return [dict get $::leaf_net $name]
  }
  return [new_net $name]
}

set added {}
foreach cell $eco_cells {
  lassign $cell name master connections
  set inst [odb::dbInst_create $block [find_master $master] "$eco_prefix$name"]
  if {$inst eq "NULL"} {
    utl::error FLW 990 "instance $eco_prefix$name exists already"
  }
  foreach {pin net} $connections {
    [find_iterm $inst $pin] connect [cone_net $net]
  }
  lappend added $inst
}

# new registers become scan flip-flops beside the register of their clock whose cone is nearest
set scan_enable [$block findNet scan_en]
set new_flops {}
foreach register $eco_new_registers {
  lassign $register name master connections
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master -> drive vt]} {
    utl::error FLW 987 "$name: $master has no scan twin"
  }
  if {$::env(FLOP_VT) eq "L" && $vt eq "R"} {
    set vt L
  }
  set inst [odb::dbInst_create $block [find_master SDFHx${drive}_ASAP7_75t_$vt] $name]
  [find_iterm $inst QN] connect [new_net [dict get $connections QN]]
  lappend added $inst
  lappend new_flops [list $inst [dict get $connections CLK] [dict get $connections D]]
}

foreach entry $endpoint_pins {
  lassign $entry iterm net
  $iterm connect [cone_net $net]
}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin net age
  if {$age eq "new"} {
    [find_iterm [find_inst $name] $pin] connect [cone_net $net]
  }
}

# a first place for each new cell: the mean of the placed cells it connects to, three rounds so that
# cells among new cells follow
proc placed_neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst isPlaced]} {
        lappend points [centre_of $other_inst]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $points
}

for {set round 0} {$round < 3} {incr round} {
  foreach inst $added {
    set points [placed_neighbours $inst]
    if {[llength $points] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    $inst setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
}

# clock, scan enable and chain: the nearest register on the same synthesized clock is the neighbour, and
# the new flip-flop goes after it in its chain
proc is_iterm {object} {
  return [expr {![catch {$object getInst}]}]
}

proc chain_next {inst} {
  # from a flip-flop's output through repeaters to the scan input of the next one, or to a scan_out port
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDFH* [[$load getMaster] getName]]} {
          return $iterm
        }
        if {[regexp {^(BUF|HB|INV)} [[$load getMaster] getName]]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_nets [$output getNet]
            }
          }
        }
      }
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return $bterm
        }
      }
    }
    set nets $next_nets
  }
  return NULL
}

set stitched {}
foreach entry $new_flops {
  lassign $entry inst clock_name data_name
  lassign [centre_of $inst] x y
  set best ""
  set best_distance ""
  foreach candidate [dict get $eco_clock_registers $clock_name] {
    set other [$block findInst $candidate]
    if {$other eq "NULL" || [lsearch -exact $new_flops $other] >= 0 || ![string match SDFH* [[$other getMaster] getName]]} {
      continue
    }
    set next [chain_next $other]
    if {$next eq "NULL" || ![is_iterm $next]} {
      continue
    }
    lassign [centre_of $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 988 "[$inst getName]: no stitched register on clock $clock_name"
  }
  set clock [[$best findITerm CLK] getNet]
  [find_iterm $inst CLK] connect $clock
  [find_iterm $inst SE] connect [[$best findITerm SE] getNet]
  touch $clock
  touch [[$best findITerm SE] getNet]

  set next [chain_next $best]
  set chain_net [$next getNet]
  $next disconnect
  [find_iterm $inst SI] connect $chain_net
  $next connect [[$inst findITerm QN] getNet]
  touch $chain_net
  lappend stitched [list [$inst getName] [$best getName] [[$next getInst] getName]]
  puts $summary "scan: [$inst getName] on leaf [$clock getName] after [$best getName], before [[$next getInst] getName]"
}

# the constraints name the new synchronizer, so they are read once it exists
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/tech/rc.tcl

# every start cell keeps its place, so legalization moves only the new ones
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# repair touches only the new cells and nets
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
check_placement

# the placement change against the start
set cells_added 0
set cells_moved 0
set cells_resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr cells_added
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    puts $summary "  added $name [[$inst getMaster] getName] at [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]]"
    continue
  }
  lassign [dict get $start_cells $name] master location
  if {[[$inst getMaster] getName] ne $master} {
    incr cells_resized
  }
  if {[$inst getLocation] ne $location} {
    incr cells_moved
  }
}

dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset touched $name
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $summary "cells added $cells_added, removed [dict size $removed], resized $cells_resized, moved $cells_moved"
puts $summary "nets rerouted [dict size $touched]"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/function_eco_drc.rpt -verbose 1

# fill: the start's fill cells where no new cell stands, then new ones in the gaps
set new_boxes [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set restored 0
set displaced 0
foreach filler $fillers {
  lassign $filler name master_name location orient
  set master [find_master $master_name]
  lassign $location x y
  set x_end [expr {$x + [$master getWidth]}]
  set clash 0
  if {[dict exists $new_boxes $y]} {
    foreach span [dict get $new_boxes $y] {
      if {[lindex $span 0] < $x_end && [lindex $span 1] > $x} {
        set clash 1
        break
      }
    }
  }
  if {$clash} {
    incr displaced
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
set before_fill [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
set new_fill [expr {[llength [$block getInsts]] - $before_fill}]
puts $summary "fill: $restored restored in place, $displaced displaced by new cells, $new_fill new"
global_connect
check_placement

# chain lengths: the start's report with each new flip-flop counted in its chain
set lengths [dict create]
foreach entry $stitched {
  set inst [find_inst [lindex $entry 0]]
  set end [chain_next $inst]
  for {set step 0} {$step < 2000 && $end ne "NULL" && [is_iterm $end]} {incr step} {
    set end [chain_next [$end getInst]]
  }
  if {$end eq "NULL" || ![regexp {^scan_out\[([0-9]+)\]$} [$end getName] -> chain]} {
    utl::error FLW 989 "[$inst getName]: its chain does not reach a scan_out port"
  }
  dict incr lengths $chain
}
set report [open $::env(OUT)/scan_chains.rpt w]
foreach line [split [string trimright [read [open $::env(SCAN_CHAINS)]]] "\n"] {
  if {[regexp {^([0-9]+)\s+\S+\s+([0-9]+)} $line -> chain length] && [dict exists $lengths $chain]} {
    set line [regsub {^([0-9]+\s+\S+\s+)[0-9]+} $line "\\1[expr {$length + [dict get $lengths $chain]}]"]
  }
  puts $report $line
}
close $report
dict for {chain count} $lengths {
  puts $summary "chain $chain: $count new flip-flops"
}

write_db $::env(OUT)/6_final.odb
write_def $::env(OUT)/6_final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $::env(OUT)/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT)/6_final.spef
read_spef -corner slow $::env(OUT)/6_final.spef
read_spef -corner fast $::env(OUT)/6_final.spef
puts $summary [format "setup: wns %.1f ps at slow, tns %.1f ps" [worst_slack_at slow max] [sta::total_negative_slack -max]]
puts $summary [format "hold: wns %.1f ps at fast, tns %.1f ps" [worst_slack_at fast min] [sta::total_negative_slack -min]]
close $summary
