update_netlist $env(ECO_NETLIST)
