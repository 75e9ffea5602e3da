# route_on_layers NETS MIN-MAX: keeps the given nets on a range of routing layers, in the router's own command
proc route_on_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}
