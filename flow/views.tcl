set corner $::env(CORNER)
set mode $::env(MODE)
set views $::env(VIEWS)
set top $::env(TOP)

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)

# the SDC copies lack set_driving_cell, which would count the clock port's driver into every arc
set ::SCAN_EN [expr {$mode eq "shift" ? 1 : 0}]
set ::clock_tree_built 1
source $views/sdc/ipe_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/${top}_$mode.sdc

# extraction reaches the timer only through the SPEF file
if {$mode eq "func"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/${top}_$corner.spef
  read_spef $views/${top}_$corner.spef
  write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
}

if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  write_verilog -remove_cells $::env(PHYSICAL_CELLS) $views/$top.v
  write_def $views/$top.def
}
