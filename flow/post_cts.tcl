# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again now that the tree exists.
set ::clock_tree_built 1
source $::env(BEACON_FLOW)/flow.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
global_connect
