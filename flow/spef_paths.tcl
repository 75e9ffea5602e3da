source $::env(PROJECT_DIR)/flow/timing_tables.tcl

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)

set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# a net that the file misses keeps no wire at all, which would flatter its paths; only a driver that
# loads nothing (the unread axi_rlast) may go without parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
puts $annotation
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} $annotation \
        -> missing names partial]} {
  error "cannot read the parasitic annotation report"
}
if {[llength [string trim $names]] != $missing || $partial != 0} {
  error "cannot read the parasitic annotation report, or $partial drivers have parasitics for part of their net"
}
foreach name [string trim $names] {
  set driver [expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]}]
  set net [get_nets -of_objects $driver]
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] > 0} {
    error "$name has [llength $loads] loads and no parasitics in $::env(SPEF)"
  }
}

# every setup endpoint, worst first, so that the two parasitics can be compared endpoint by endpoint
write_worst_paths $::env(OUT) 1000000
