set out_dir [lindex $argv 0]
file mkdir $out_dir $out_dir/stages

set_thread_count $::env(NUM_CORES)

# slow corner, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

set_dont_use $::env(SYNTH_DONT_USE)

# a tie cell of its own for each constant port, so the scan stitch can free scan_out
set_tie_cells -per_port
set_port_buffer -none

# registers stay as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_SOURCES)
link_design $::env(SYNTH_TOP)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# clock gates whose enable is tied high are removed unless kept
set gates [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*}]
puts "clock gates kept: [llength $gates]"
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

synthesize -stages $out_dir/stages

write_netlist -flat $out_dir/$::env(SYNTH_TOP).v
report_results
report_cell_usage -flat
report_checks -path_count 5
