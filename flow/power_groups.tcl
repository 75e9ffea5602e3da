foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_SLOW)

# power by group at SS, for the threshold voltage choices of the flops and the clock tree
report_power -digits 4
