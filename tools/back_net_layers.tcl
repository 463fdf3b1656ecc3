# Layer ranges of single nets

# Keep the named nets on a range of layers in global and detailed routing
proc route_nets_on_layers {nets layers} {
    set_net_routing -layers $layers $nets
}
