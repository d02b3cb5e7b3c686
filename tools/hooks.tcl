# LAYOUT HOOKS
# Commands of the layout tool that have no OpenROAD form, called by name from the flow's scripts.

# Per-net routing layers, which the detailed router keeps to for new wire, ways into
# pins aside.
proc route_nets_on_layers {nets bottom top} {
  set_net_routing -layers $bottom-$top $nets
}
