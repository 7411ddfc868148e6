# Abstract and netlists of the final database
read_db $::env(VIEWS_DATABASE)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_RAW_LEF)

# The netlist without supplies leaves out the cells that have no signal pin
# (fill, decap, taps), as the flow's 6_final.v does. The one with supplies
# keeps them, since layout versus schematic needs them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST_OUT)
write_verilog -include_pwr_gnd $::env(VIEWS_PG_NETLIST_OUT)
