source $::env(PROJECT_DIR)/flow/timing_tables.tcl
source $::env(PROJECT_DIR)/flow/hold_repair.tcl
source $::env(PROJECT_DIR)/tech/margins.tcl
# a block's own margins may raise the generated ones (technology chapter)
if {[info exists ::env(BLOCK_MARGINS)] && $::env(BLOCK_MARGINS) ne ""} {
  source $::env(BLOCK_MARGINS)
}

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

source $::env(PROJECT_DIR)/flow/clock_cells.tcl
reserve_clock_cells

# extraction reaches the timer only through a SPEF file
proc extract_and_read {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/tech/rc.tcl

# sign-off parasitics where a sign-off run has left them, else our own extraction
set slow_spef $::env(SPEF_DIR)/$::env(SPEF_SLOW).spef
set fast_spef $::env(SPEF_DIR)/$::env(SPEF_FAST).spef
if {[file exists $slow_spef] && [file exists $fast_spef] && [file mtime $slow_spef] > [file mtime $::env(DATABASE)]} {
  read_spef -corner slow $slow_spef
  read_spef -corner fast $fast_spef
  set parasitics "sign-off extraction"
} else {
  extract_and_read $::env(OUT)/before.spef
  set parasitics "own extraction, no newer sign-off parasitics in $::env(SPEF_DIR)"
}

set summary [open $::env(REPORTS)/eco_summary.rpt w]
puts $summary "parasitics: $parasitics"
puts $summary [format "setup before: wns %.1f ps at slow, tns %.1f ps" [worst_slack_at slow max] [sta::total_negative_slack -max]]
puts $summary [format "hold before: wns %.1f ps at fast, tns %.1f ps" [worst_slack_at fast min] [sta::total_negative_slack -min]]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

repair_timing -setup -setup_margin $::setup_margin(route) -verbose

if {$::env(HOLD_REPAIR)} {
  repair_all_hold $::env(HOLD_BUF_CELL) route {}
}

# cells that kept their master and place are locked, so legalization moves only the new and changed ones
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr changed
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets whose pins changed or moved lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $summary "repaired: $changed cells added, resized or moved, [dict size $touched] nets rerouted"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(OUT)/6_final.odb
write_def $::env(OUT)/6_final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $::env(OUT)/6_final.v

extract_and_read $::env(OUT)/6_final.spef
puts $summary [format "setup after: wns %.1f ps at slow, tns %.1f ps" [worst_slack_at slow max] [sta::total_negative_slack -max]]
puts $summary [format "hold after: wns %.1f ps at fast, tns %.1f ps" [worst_slack_at fast min] [sta::total_negative_slack -min]]
close $summary
