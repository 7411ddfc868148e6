yosys -import

# RTL
# Both versions as the flow's front end read them, flattened and with
# processes turned into registers, but not mapped
foreach {name rtlil} [list start $::env(BEACON_ECO_START_RTLIL) synth $::env(BEACON_ECO_SYNTH_RTLIL)] {
  design -reset
  read_rtlil $rtlil
  hierarchy -top $::env(DESIGN_NAME)
  yosys proc
  flatten
  opt_clean
  write_json $::env(OBJECTS_DIR)/eco_${name}_rtl.json
}

# NETLISTS
# Cells as boxes with their pin directions
design -reset
read_liberty -lib {*}$::env(LIB_FILES)
design -save cells
foreach {name netlist} [list start $::env(BEACON_ECO_START_NETLIST) synth $::env(BEACON_ECO_SYNTH_NETLIST)] {
  design -load cells
  read_verilog $netlist
  hierarchy -top $::env(DESIGN_NAME)
  write_json $::env(OBJECTS_DIR)/eco_${name}.json
}
