set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the tree is built and timed with clock wires on M5
set_wire_rc -clock -layer M5

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  foreach name {CLK clk CK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 945 "net [$net getName] has no driver"
}

proc new_buffer {name master_name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 941 "clock buffer $master_name not found"
  }
  set inst [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x)))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y)))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# the wrapper's ICGx1 is too weak for a leaf tree of 170 registers or a macro clock pin
set gate_master [$db findMaster $::env(CLOCK_GATE_CELL)]
if {$gate_master eq "NULL"} {
  utl::error FLW 944 "clock gate $::env(CLOCK_GATE_CELL) not found"
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# placement pulls every gate towards the clock pin; each goes back to the centre of its registers
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "BLOCK"} {
      lassign [pin_xy $iterm] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    incr moved
  }
}
puts "clock gates moved to their registers: $moved"

# macro clock pins come off before the tree builder and go back on after it, their gates moved beside the pin
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set iterm [clock_input $inst]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 942 "macro [$inst getName] has no connected clock pin"
  }
  set net [$iterm getNet]
  lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
  $iterm disconnect

  lassign [pin_xy $iterm] pin_x pin_y
  set box [$inst getBBox]
  set side [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? -1 : 1}]
  set gate [[net_driver $net] getInst]
  set gate_x [expr {$side < 0 ? [$box xMin] - 2 * [[$gate getMaster] getWidth] : [$box xMax] + [[$gate getMaster] getWidth]}]
  $gate setLocation $gate_x $pin_y
  $gate setPlacementStatus PLACED
}
puts "macro clock pins taken off: [llength $::macro_clock_pins]"

set port [$block findBTerm $::env(CLOCK_TREE_PORT)]
set root_net [$port getNet]

# one gate of a wide enable can clock registers all over the core, which left its leaf tree four levels deep;
# such a gate is copied once for every region of the core that holds enough of its registers, with the same
# clock, enable and test enable, and each copy clocks the registers of its region
proc region_of {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set side [expr {int(round(sqrt($::env(CLOCK_TREE_TAPS))))}]
  set column [expr {min($side - 1, ($x - [$core xMin]) * $side / max(1, [$core dx]))}]
  set row [expr {min($side - 1, ($y - [$core yMin]) * $side / max(1, [$core dy]))}]
  return [list $column $row]
}

set copies 0
set copy_min $::env(CLOCK_GATE_COPY_MIN)
foreach iterm [$root_net getITerms] {
  set gate [$iterm getInst]
  if {![$iterm isInputSignal] || [[$gate getMaster] getName] ne [$gate_master getName] || $copy_min == 0} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set regions [dict create]
  foreach sink [$gated_net getITerms] {
    if {[$sink isInputSignal]} {
      dict lappend regions [region_of {*}[pin_xy $sink]] $sink
    }
  }

  # regions with too few registers join the nearest region that keeps a copy
  set kept [dict filter $regions script {region members} {expr {[llength $members] >= $copy_min}}]
  if {[dict size $kept] < 2} {
    continue
  }
  dict for {region members} $regions {
    if {[dict exists $kept $region]} {
      continue
    }
    set nearest ""
    set nearest_distance inf
    foreach other [dict keys $kept] {
      set distance [expr {abs([lindex $other 0] - [lindex $region 0]) + abs([lindex $other 1] - [lindex $region 1])}]
      if {$distance < $nearest_distance} {
        set nearest $other
        set nearest_distance $distance
      }
    }
    dict set kept $nearest [concat [dict get $kept $nearest] $members]
  }

  set parts [dict values $kept]
  if {[llength $parts] < 2} {
    continue
  }

  # the largest region stays on the gate, each other one gets a copy beside its registers
  set index 0
  foreach members [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $parts] {
    set sum_x 0
    set sum_y 0
    foreach sink $members {
      lassign [pin_xy $sink] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    if {$index == 0} {
      $gate setLocation $x $y
      incr index
      continue
    }
    set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$index"]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$copy findITerm $pin] connect $net
      }
    }
    set copy_net [new_clock_net "[$gated_net getName]_copy$index"]
    [$copy findITerm GCLK] connect $copy_net
    foreach sink $members {
      $sink disconnect
      $sink connect $copy_net
    }
    incr index
    incr copies
  }
}
puts "clock gate copies: $copies"

# sinks of the core clock port
set sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks [list $iterm {*}[pin_xy $iterm]]
  }
}
set tap_count $::env(CLOCK_TREE_TAPS)
set levels [expr {int(round(log($tap_count) / log(2)))}]
if {[llength $sinks] < $tap_count} {
  utl::error FLW 943 "[llength $sinks] sinks on $::env(CLOCK_TREE_PORT), fewer than $tap_count taps"
}

# split the sinks at the median, across x first and then across y
set groups [list $sinks]
for {set level 0} {$level < $levels} {incr level} {
  set index [expr {$level % 2 == 0 ? 1 : 2}]
  set split {}
  foreach group $groups {
    set sorted [lsort -integer -index $index $group]
    set half [expr {[llength $sorted] / 2}]
    lappend split [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  set groups $split
}

proc centroid {group} {
  set sum_x 0
  set sum_y 0
  foreach sink $group {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

# every branch point at the midpoint of its two children, so both arms are equally long
set nodes [list [lmap group $groups {centroid $group}]]
while {[llength [lindex $nodes 0]] > 1} {
  set upper {}
  foreach {first second} [lindex $nodes 0] {
    lappend upper [list [expr {([lindex $first 0] + [lindex $second 0]) / 2}] \
                        [expr {([lindex $first 1] + [lindex $second 1]) / 2}]]
  }
  set nodes [linsert $nodes 0 $upper]
}

# root buffer beside the pin
set pin_box [$port getBBox]
set root [new_buffer clock_root $::env(CLOCK_ROOT_BUFFER) [$pin_box xMin] [[$block getCoreArea] yMin]]
[$root findITerm A] connect $root_net
set trunk [new_clock_net clock_trunk]
[$root findITerm Y] connect $trunk
set tree_nets [list $trunk]
set tree_insts [list $root]

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# trunk repeaters at equal steps up from the root and then across to the top of the H-tree, none farther
# apart than the repeater distance
set repeat [expr {$::env(CLOCK_REPEATER_UM) * $dbu}]
lassign [pin_xy [$root findITerm Y]] root_x root_y
set top [lindex $nodes 0 0]
set trunk_length [distance [list $root_x $root_y] $top]
set steps [expr {max(1, int(ceil(double($trunk_length) / $repeat)))}]
set rise [expr {abs([lindex $top 1] - $root_y)}]
set parent $trunk
for {set step 1} {$step < $steps} {incr step} {
  set along [expr {double($step) * $trunk_length / $steps}]
  if {$along <= $rise} {
    set point [list $root_x [expr {$root_y + ([lindex $top 1] > $root_y ? $along : -$along)}]]
  } else {
    set across [expr {$along - $rise}]
    set point [list [expr {$root_x + ([lindex $top 0] > $root_x ? $across : -$across)}] [lindex $top 1]]
  }
  set buffer [new_buffer clock_trunk_$step $::env(CLOCK_HTREE_BUFFER) {*}$point]
  [$buffer findITerm A] connect $parent
  set parent [new_clock_net clock_trunk_${step}_out]
  [$buffer findITerm Y] connect $parent
  lappend tree_insts $buffer
  lappend tree_nets $parent
}
puts [format "clock trunk: %.1f um, %d repeaters" [microns $trunk_length] [expr {$steps - 1}]]

# a level between the top and the taps stays a wire junction only while every net through it keeps within three
# quarters of the repeater distance from its driver and within one and a half times that distance of wire in all,
# where a fork of four loads still meets the trunk's slew aim; the lowest levels, whose arms are shortest, are
# judged first
proc arm {nodes level index} {
  return [distance [lindex $nodes $level $index] [lindex $nodes [expr {$level - 1}] [expr {$index / 2}]]]
}
set junctions {}
for {set level [expr {$levels - 1}]} {$level >= 1} {incr level -1} {
  if {[lsearch $junctions [expr {$level + 1}]] >= 0} {
    continue
  }
  set longest_path 0
  set most_wire 0
  foreach driver_index [lsearch -all [lindex $nodes [expr {$level - 1}]] *] {
    set wire 0
    foreach index [list [expr {2 * $driver_index}] [expr {2 * $driver_index + 1}]] {
      set upper [arm $nodes $level $index]
      set wire [expr {$wire + $upper}]
      foreach below [list [expr {2 * $index}] [expr {2 * $index + 1}]] {
        set lower [arm $nodes [expr {$level + 1}] $below]
        set wire [expr {$wire + $lower}]
        set longest_path [expr {max($longest_path, $upper + $lower)}]
      }
    }
    set most_wire [expr {max($most_wire, $wire)}]
  }
  puts [format "H-tree level %d as a junction: path up to %.1f um, net wire up to %.1f um" $level \
    [microns $longest_path] [microns $most_wire]]
  if {$longest_path <= 0.75 * $repeat && $most_wire <= 1.5 * $repeat} {
    lappend junctions $level
  }
}
puts "H-tree levels left as wire junctions: $junctions"

set drivers [list $parent]
for {set level 0} {$level <= $levels} {incr level} {
  set buffered [expr {[lsearch $junctions $level] < 0}]
  set next {}
  set index 0
  foreach node [lindex $nodes $level] {
    set parent [lindex $drivers [expr {$index / ([llength [lindex $nodes $level]] / [llength $drivers])}]]
    if {!$buffered} {
      lappend next $parent
      incr index
      continue
    }
    if {$level == $levels} {
      set name clock_tap_$index
      set master $::env(CLOCK_TAP_BUFFER)
    } else {
      set name clock_h${level}_$index
      set master $::env(CLOCK_HTREE_BUFFER)
    }
    set buffer [new_buffer $name $master {*}$node]
    [$buffer findITerm A] connect $parent
    set net [new_clock_net ${name}_out]
    [$buffer findITerm Y] connect $net
    lappend next $net
    lappend tree_insts $buffer
    if {$level < $levels} {
      lappend tree_nets $net
    }
    incr index
  }
  set drivers $next
}

# each sink moves from the port net to the nearest tap that has room left, since the median split gives every
# tap the same number of gates however far they lie, and a tap with too many gates breaks the clock slew limit;
# a tap left without sinks is removed
set tap_nets $drivers
set taps_xy [lmap net $tap_nets {pin_xy [[[lindex [$net getITerms] 0] getInst] findITerm Y]}]
set pairs {}
foreach sink $sinks sink_index [lsearch -all $sinks *] {
  lassign $sink iterm x y
  foreach tap_xy $taps_xy tap_index [lsearch -all $tap_nets *] {
    lappend pairs [list [distance [list $x $y] $tap_xy] $sink_index $tap_index]
  }
}
set room [lrepeat [llength $tap_nets] $::env(CLOCK_TAP_MAX_SINKS)]
set placed {}
set groups [lmap net $tap_nets {list}]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair length sink_index tap_index
  if {[dict exists $placed $sink_index] || [lindex $room $tap_index] == 0} {
    continue
  }
  dict set placed $sink_index $tap_index
  lset room $tap_index [expr {[lindex $room $tap_index] - 1}]
  lset groups $tap_index [concat [lindex $groups $tap_index] [list [lindex $sinks $sink_index]]]
}
if {[dict size $placed] != [llength $sinks]} {
  utl::error FLW 946 "taps hold [dict size $placed] of [llength $sinks] sinks, raise CLOCK_TAP_MAX_SINKS"
}
set report [open $::env(REPORTS_DIR)/clock_taps.rpt w]
puts $report [format "%-12s %5s %9s %9s %9s" tap sinks x_um y_um farthest_um]
foreach group $groups net $tap_nets {
  set tap [[lindex [$net getITerms] 0] getInst]
  if {[llength $group] == 0} {
    puts $report [format "%-12s %5d removed" [$tap getName] 0]
    set tree_insts [lsearch -all -inline -not -exact $tree_insts $tap]
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $net
    continue
  }
  lassign [pin_xy [$tap findITerm Y]] tap_x tap_y
  set farthest 0
  foreach sink $group {
    lassign $sink iterm x y
    $iterm disconnect
    $iterm connect $net
    set farthest [expr {max($farthest, abs($x - $tap_x) + abs($y - $tap_y))}]
  }
  puts $report [format "%-12s %5d %9.2f %9.2f %9.2f" [$tap getName] [llength $group] \
    [microns $tap_x] [microns $tap_y] [microns $farthest]]
}
close $report

# trunk and H-tree at double spacing on the upper layers; the rule widens nothing, because the router lays a
# wider M6 or M7 wire at the least width and then drops its spacing too
create_ndr -name clock_trunk -spacing {M1:M5 *1 M6:M7 *2 M8:M9 *1}
foreach net $tree_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
foreach inst $tree_insts {
  $inst setDoNotTouch 1
}
foreach net $tree_nets {
  $net setDoNotTouch 1
}

# the taps drive their gates directly, because the tree builder puts a root buffer of its own on every net it
# is given; it builds every gated net and the ring clock
set clock_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      lappend clock_nets [$net getName]
    }
  }
}
lappend clock_nets [[[$block findBTerm $::env(CLOCK_RING_PORT)] getNet] getName]
puts "clock nets for the tree builder: [llength $clock_nets]"

source $::env(PROJECT_DIR)/flow/clock_cells.tcl
free_clock_cells

set ::env(CTS_ARGS) [list -clk_nets [join $clock_nets " "] \
  -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CLOCK_GATE_ROOT_BUFFER) \
  -max_skew $::env(CLOCK_TREE_MAX_SKEW) -max_slew $::env(CLOCK_TREE_MAX_SLEW) -apply_ndr none \
  -sink_clustering_size $::env(CLOCK_LEAF_SINKS) -sink_clustering_max_diameter $::env(CLOCK_LEAF_DIAMETER_UM)]
