# LIBRARIES, NETLIST AND PARASITICS
source [file dirname [info script]]/corner_liberty.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(VIEWS_SPEF)
