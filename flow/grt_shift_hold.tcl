# HOLD IN SHIFT MODE AFTER GLOBAL ROUTING
# The shift-mode hold repair after the tree (flow/shift_hold.tcl) reads
# placement parasitics, which price every signal wire at the platform's
# 32.3 ohm and 0.173 fF a micron. In run r14 it left scan_in[4] to a CORDIC
# register's scan input at +20.8 ps; that net was routed on M4 and M6, and
# sign-off's extraction read the path 24.8 ps faster than the placement
# estimate did, for -3.0 ps at FF. This pass times shift mode again on the
# global route's layer-aware parasitics and repairs hold there, before the
# detailed route.
#
# It runs in a session of its own on the global route's database: global
# routing is run again with the stage's own arguments to get its parasitics,
# and the shift constraints are read after them, so that the shift port
# budgets count from a reference register measured on those parasitics. An
# empty BEACON_GRT_SHIFT_HOLD_MARGIN only reports; BEACON_GRT_SHIFT_PROBE
# may name pins whose worst hold path is then printed.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
read_sdc $::env(BEACON_SHIFT_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
set_propagated_clock [all_clocks]
foreach key [lsort [array names ::clock_arrival::chosen scan_clk,*]] {
  utl::info FLW 860 "Shift port budgets count from [string range $key [string length scan_clk,] end]."
}
source $::env(BEACON_FLOW)/gate_case.tcl
hold_scan_enable_at_flops

report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 5 -format end
if {[info exists ::env(BEACON_GRT_SHIFT_PROBE)] && $::env(BEACON_GRT_SHIFT_PROBE) ne ""} {
  # a pin name as written, braces and all: no pattern matching

  foreach pin $::env(BEACON_GRT_SHIFT_PROBE) {
    report_checks -path_delay min -through [get_pins $pin] -fields {slew cap} -digits 2
  }
}
if {![info exists ::env(BEACON_GRT_SHIFT_HOLD_MARGIN)] || $::env(BEACON_GRT_SHIFT_HOLD_MARGIN) eq ""} {
  exit 0
}
global_route -start_incremental
repair_timing -hold -hold_margin $::env(BEACON_GRT_SHIFT_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental
global_connect
estimate_parasitics -global_routing
report_worst_slack -min
report_tns -min
report_worst_slack -max
write_db $::env(RESULTS_DIR)/5_1_grt.odb
