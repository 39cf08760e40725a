set_net_routing -layers $trunk_layers [get_nets $trunks]
