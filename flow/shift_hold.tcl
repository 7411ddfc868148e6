# HOLD IN SHIFT MODE
# The tree stage repairs with the functional constraints, where the scan
# paths see the functional clocks. In shift every scanned register runs on
# scan_clk through the clock muxes, and run r7 missed hold at FF on two
# scan_in paths. This pass repairs hold with the shift constraints on the
# built tree and writes the tree stage's database again.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(BEACON_SHIFT_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

source $::env(BEACON_FLOW)/gate_case.tcl
hold_scan_enable_at_flops

report_worst_slack -min
report_tns -min
repair_timing -hold -hold_margin $::env(BEACON_SHIFT_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -min
report_tns -min
report_worst_slack -max

write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb
