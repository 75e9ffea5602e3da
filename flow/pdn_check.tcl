# every supply pin must reach the M9 pins, a cut-off island stops the flow here
foreach net {VDD VSS} {
  check_power_grid -floorplanning -net $net -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}
