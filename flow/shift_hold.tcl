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

# PORT HOLD MARGIN
# An input's hold path launches at the register that sits nearest the scan
# clock's mean arrival (the SDC's reference pin) and is captured at any leaf,
# so its slack moves with the spread of the whole tree between placement
# estimates and sign-off's extraction. In run r10, scan_in[2] was repaired
# here to at least +17.8 ps and read -11.1 ps at sign-off (FF, a capture
# leaf 68 ps after the reference), while every register-to-register path
# kept at least +6.8 ps. This pass therefore repairs the shift inputs of
# constraints/shift.sdc (SCAN PORTS, FUNCTIONAL PORTS) against a minimum
# input delay BEACON_SHIFT_PORT_HOLD_MARGIN earlier than the budget's. It
# changes only what this repair aims at: the SDC that sign-off and the
# later stages read is unchanged.
set port_margin $::env(BEACON_SHIFT_PORT_HOLD_MARGIN)
set shift_inputs [get_ports {scan_in[*] adc_sample0[*] adc_sample1[*] cfg_data[*] cfg_valid cfg_first cfg_last}]
if {[llength $shift_inputs] == 0} {
  error "shift_hold: no shift inputs found"
}
set_input_delay {*}[at_mean_arrival scan_clk] -min [expr {-$port_margin}] $shift_inputs
utl::info FLW 835 "Shift inputs: [llength $shift_inputs] ports repaired with $port_margin ps of extra hold margin."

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
