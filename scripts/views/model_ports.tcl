# Port slacks of the timing model inside its wrapper, in the comparison's
# context. The block is read as a parent reads it: the abstract, and the
# late and early models.
read_lef $::env(TECH_LEF)
read_lef $::env(VIEWS_LEF)
read_liberty -max $::env(VIEWS_MODEL)
read_liberty -min $::env(VIEWS_EARLY_MODEL)
read_verilog $::env(VIEWS_WRAPPER)
link_design $::env(DESIGN_NAME)_context
read_sdc $::env(VIEWS_CONTEXT_SDC)
source [file dirname [info script]]/port_slacks.tcl
