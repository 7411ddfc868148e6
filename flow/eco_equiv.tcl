yosys -import

# CELLS
# Logic cells with their Liberty functions; flip-flops, clock gates and
# macros as boxes
read_liberty -lib {*}$::env(LIB_FILES)
set logic_libraries {}
foreach library $::env(LIB_FILES) {
  if {[lsearch -exact $::env(ADDITIONAL_LIBS) $library] < 0 && ![string match *_SEQ_* [file tail $library]]} {
    lappend logic_libraries $library
  }
}
read_liberty -overwrite -ignore_miss_func {*}$logic_libraries

# NETLIST IN FUNCTIONAL MODE
read_verilog $::env(BEACON_EQUIV_NETLIST)
hierarchy -top $::env(DESIGN_NAME)
yosys cd $::env(DESIGN_NAME)
delete -port w:scan_en w:test_mode w:scan_out
connect -set scan_en 1'b0
connect -set test_mode 1'b0
# Clock gate enables are left out, since yosys reads no function from the
# gate's statetable and synthesis names the gates itself.
delete t:ICG*
yosys cd ..
flatten
opt_clean -purge

# REGISTERS AND MACROS AS PORTS
# Each register's output becomes an input named after the register and its
# D an output, so that the logic between registers is compared by name.
# Clock pins and the scan pins of the database are not compared.
expose -evert $::env(DESIGN_NAME)/t:DFF* $::env(DESIGN_NAME)/t:SDF* $::env(DESIGN_NAME)/t:fake*
delete -port $::env(DESIGN_NAME)/w:*.CLK $::env(DESIGN_NAME)/w:*.clk $::env(DESIGN_NAME)/w:*.SE $::env(DESIGN_NAME)/w:*.SI
opt_clean -purge
techmap
opt -fast
aigmap
opt_clean -purge
stat
write_aiger -symbols $::env(BEACON_EQUIV_AIGER)
