# Builds a clock tree on the variant's placement with the project's hooks
# and the tree builder's flags in BEACON_CTS_ARGS, without timing repair,
# and writes the database to BEACON_TRIAL_DB for scripts/clock_check.tcl.
# make cts-trial TRIAL=name CTS_TRIAL_ARGS="..."
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(BEACON_FLOW)/pre_cts.tcl
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$::env(BEACON_CTS_ARGS)
estimate_parasitics -placement
source $::env(BEACON_FLOW)/post_cts.tcl

# The latest clk_q register's clock path, level by level, at the slow corner
set latest ""
set latest_arrival 0
foreach pin [all_registers -clock [get_clocks clk_q] -clock_pins] {
  set inst [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $inst ref_name]] || [string match u_divider.* [get_full_name $inst]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival > $latest_arrival} {
    set latest_arrival $arrival
    set latest $inst
  }
}
foreach pin [get_pins -of_objects $latest -filter "direction == input"] {
  if {![get_property $pin is_register_clock]} {
    report_checks -to $pin -path_delay max -corner slow -format full_clock_expanded -fields {cap slew fanout}
    break
  }
}
write_db $::env(BEACON_TRIAL_DB)
