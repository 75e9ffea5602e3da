set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc port_names {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {[llength $names] == 0} {
    utl::error FLW 911 "no port matches $args"
  }
  return $names
}

# west pins stay below the macro row, which is flush with the west core edge
set macro_height 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set macro_height [expr {max($macro_height, double([[$inst getMaster] getHeight]) / $dbu)}]
  }
}
set west_top [expr {floor(double([$core yMax]) / $dbu - $macro_height - 2.0)}]

# the clock enters at the south-west corner, beside the clock generator
set_io_pin_constraint -pin_names [port_names core_clk] -region bottom:0-6
set_io_pin_constraint -pin_names [port_names ring_clk core_rst_n ring_rst_n ring_* scan_*] -region bottom:8-*
set_io_pin_constraint -pin_names [port_names req_* res_*] -region left:0-$west_top
set_io_pin_constraint -pin_names [port_names axi_*] -region right:*
