# Port slacks of the flat netlist in the comparison's context
source [file dirname [info script]]/load_netlist.tcl
read_sdc $::env(VIEWS_CONTEXT_SDC)
source [file dirname [info script]]/port_slacks.tcl
