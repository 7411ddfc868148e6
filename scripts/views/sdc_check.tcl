# Reads a standalone SDC alone on the final netlist and records the slack of
# every endpoint.
source [file dirname [info script]]/load_netlist.tcl
source [file dirname [info script]]/endpoint_slacks.tcl

read_sdc $::env(VIEWS_STANDALONE_SDC)
write_endpoint_slacks $::env(VIEWS_SLACKS)
