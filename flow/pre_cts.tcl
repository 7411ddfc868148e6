# Clock wires are estimated on M5, where the tree's trunks run. The stock
# estimate of 51 ohm/um overstates insertion by about a third.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before their registers. Their clock pins come off the clock nets here
# and are hung on their own register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 820 "Took [llength $::sram_clock_pins] SRAM clock pins off their clock nets."

# CLOCK ROOT
# The divider and the three clock muxes stay where placement put them,
# beside one another under the clk_s pin, so that all trees leave one root.
# The tree builder would otherwise move each mux to the middle of its sinks
# and leave the divider driving that distance through a plain inverter.
set block [ord::get_db_block]
set ::clock_root_cells {}
foreach inst [$block getInsts] {
  if {[string match u_mux_*.* [$inst getName]] || [string match u_divider.* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend ::clock_root_cells [$inst getName]
  }
}

# The divider's outputs and the gates between them and the muxes are SLVT,
# as the insertion budget takes them.
proc faster_master {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> cell vt]} {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
}
foreach mux {u_mux_h.u_select u_mux_q.u_select} {
  set net [[[$block findInst $mux] findITerm A1] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      faster_master [$iterm getInst]
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match u_divider.div_* [$inst getName]]} {
    faster_master $inst
  }
}

# Clock gates are SLVT too. Synthesis maps them to the RVT ICG, which took
# 28 ps of the 206 ps from the first tracker gate to the latest clk_q
# register at SS after routing.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    faster_master $inst
  }
}
