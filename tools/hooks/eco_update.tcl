follow_edits
update_netlist $env(ECO_NETLIST)
