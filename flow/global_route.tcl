# trunk and H-tree nets, which carry the trunk rule, stay on the upper layers
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    lappend trunk_nets [$net getName]
  }
}
if {[llength $trunk_nets] == 0} {
  utl::error FLW 951 "no net carries the clock_trunk rule"
}
source $::env(NET_LAYERS_TCL)
route_on_layers $trunk_nets $::env(CLOCK_TRUNK_LAYERS)
puts "trunk and H-tree nets kept on $::env(CLOCK_TRUNK_LAYERS): [llength $trunk_nets]"
