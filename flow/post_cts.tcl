# DIVIDER ON THE ROOT
# The tree builder balances the divider against the clk_s registers with a
# chain of delay buffers, which the divided clocks would then carry. The
# divider goes back onto the net that feeds that chain, and the buffers that
# served only the divider are removed.
set block [ord::get_db_block]
set divider_pins {}
foreach inst [$block getInsts] {
  if {[string match u_divider.* [$inst getName]]} {
    lappend divider_pins [$inst findITerm CLK]
  }
}
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_divider {inst} {
  return [string match u_divider.* [$inst getName]]
}

# A dummy load that the tree builder hung on a net drives nothing
proc is_dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

set chain {}
set changed 1
while {$changed} {
  set changed 0
  foreach inst [concat [lmap pin $divider_pins {$pin getInst}] $chain] {
    set net [[$inst findITerm [expr {[is_divider $inst] ? "CLK" : "A"}]] getNet]
    set driver [driver_inst $net]
    if {$driver eq "" || $driver in $chain || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set only_divider 1
    set dummies {}
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load eq $driver || $load in $chain || [is_divider $load]} {
        continue
      }
      if {[is_dummy_load $load]} {
        lappend dummies $load
      } else {
        set only_divider 0
      }
    }
    if {$only_divider} {
      lappend chain $driver {*}$dummies
      set changed 1
    }
  }
}

set root ""
foreach inst $chain {
  set input_net [[$inst findITerm A] getNet]
  if {![is_dummy_load $inst] && [driver_inst $input_net] ni $chain} {
    set root $input_net
  }
}
if {$root ne ""} {
  foreach pin $divider_pins {
    $pin disconnect
    $pin connect $root
  }
  foreach inst $chain {
    set output_net [[$inst findITerm Y] getNet]
    if {$output_net eq "NULL"} {
      odb::dbInst_destroy $inst
      continue
    }
    odb::dbInst_destroy $inst
    if {$output_net ne "NULL" && [llength [$output_net getITerms]] == 0} {
      odb::dbNet_destroy $output_net
    }
  }
  utl::info FLW 822 "Divider clocked from [$root getName], [llength $chain] delay buffers removed."
}
foreach name $::clock_root_cells {
  [$block findInst $name] setPlacementStatus PLACED
}

# BALANCING DELAY
# The tree builder delays the ungated registers to match the tracker's
# gated branches, by its own estimate about 80 ps more than they need, and
# every divided-clock insertion and crossing pays for it. Its delay buffers
# are taken out.
set bypassed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  incr bypassed
}
utl::info FLW 823 "Bypassed $bypassed balancing delay buffers."

# ROOT DRIVERS
# Each clock mux sits under the clk_s pin, while the tree's first buffer
# stands at the middle of its sinks. The AO22 drove that wire itself
# (29 fF, a 187 ps slew into the first buffer at SS): a BUFx24 beside the
# mux now drives it.
set root_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
foreach mux {u_mux_s u_mux_h u_mux_q} {
  set select [$block findInst $mux.u_select]
  set output [$select findITerm Y]
  set tree_net [$output getNet]
  set buffer [odb::dbInst_create $block $root_buffer "clkbuf_root_$mux"]
  set net [odb::dbNet_create $block "clknet_root_$mux"]
  $net setSigType CLOCK
  $output disconnect
  $output connect $net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $tree_net
  lassign [$select getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
utl::info FLW 826 "Clock muxes drive their trees through BUFx24 root drivers."

# SRAM CLOCK PINS
# Each SRAM clock pin gets a leaf buffer of its own at the pin, fed from the
# parent of the nearest leaf of its clock's register tree, so the SRAM is
# clocked with the registers around it. The pin takes 25 fF, and on the leaf
# net itself it would slow the leaf's 30 registers too.
proc tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set drives_register 1
        continue
      }
      if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    if {$drives_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set sram_count 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set best ""
  set best_distance ""
  foreach leaf [tree_leaves [$block findNet $root_name]] {
    set driver [driver_inst $leaf]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set box [$driver getBBox]
    set distance [expr {abs([$box xMin] + [$box xMax] - [$pin_box xMin] - [$pin_box xMax])
      + abs([$box yMin] + [$box yMax] - [$pin_box yMin] - [$pin_box yMax])}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    $iterm connect [$block findNet $root_name]
    utl::info FLW 821 "$inst_name/$pin_name joins $root_name, which has no leaf buffer."
    continue
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer "clkbuf_sram_$sram_count"]
  set net [odb::dbNet_create $block "clknet_sram_$sram_count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 821 "$inst_name/$pin_name gets clkbuf_sram_$sram_count, fed with [$best getName] of $root_name."
  incr sram_count
}

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again now that the tree exists.
set ::clock_tree_built 1
source $::env(BEACON_FLOW)/flow.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# CLOCK GATES
# The tracker's gated branches come out up to 55 ps earlier than the
# ungated clk_q registers. A gate whose registers are early, and whose
# latest register leaves room, gets a buffer more on its clock input, a
# round at a time, outer gates first.
proc upward_gates {iterm} {
  set gates {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_inst $net]
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates $driver
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return $gates
}

set gate_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set gate_delays 0
for {set round 0} {$round < 6} {incr round} {
  set ungated_earliest ""
  set ungated_latest 0
  set gate_earliest {}
  set gate_latest {}
  set gate_parents {}
  foreach pin [all_registers -clock [get_clocks clk_q] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set gates [upward_gates $iterm]
    if {[llength $gates] == 0} {
      if {$ungated_earliest eq "" || $arrival < $ungated_earliest} {
        set ungated_earliest $arrival
      }
      set ungated_latest [expr {max($ungated_latest, $arrival)}]
      continue
    }
    foreach gate $gates {
      if {![dict exists $gate_earliest $gate] || $arrival < [dict get $gate_earliest $gate]} {
        dict set gate_earliest $gate $arrival
      }
      if {![dict exists $gate_latest $gate] || $arrival > [dict get $gate_latest $gate]} {
        dict set gate_latest $gate $arrival
      }
    }
    dict set gate_parents [lindex $gates 0] [lrange $gates 1 end]
  }
  set early {}
  dict for {gate arrival} $gate_earliest {
    if {$arrival < $ungated_earliest - 15 && [dict get $gate_latest $gate] < $ungated_latest - 20} {
      lappend early $gate
    }
  }
  set outer {}
  foreach gate $early {
    set parents {}
    if {[dict exists $gate_parents $gate]} {
      set parents [dict get $gate_parents $gate]
    }
    set nested 0
    foreach parent $parents {
      if {$parent in $early} {
        set nested 1
      }
    }
    if {!$nested} {
      lappend outer $gate
    }
  }
  if {[llength $outer] == 0} {
    break
  }
  foreach gate $outer {
    set clock_pin [$gate findITerm CLK]
    set buffer [odb::dbInst_create $block $gate_buffer "clkbuf_gate_$gate_delays"]
    set net [odb::dbNet_create $block "clknet_gate_$gate_delays"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$clock_pin getNet]
    [$buffer findITerm Y] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
    lassign [$gate getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr gate_delays
  }
  estimate_parasitics -placement
}
utl::info FLW 825 "Delayed clock gates by $gate_delays buffers, ungated clk_q registers from [format %.1f $ungated_earliest] ps."

# CROSSING REGISTERS
# A register on a crossing is moved to a leaf of its own, fed from the
# parent of its present leaf. A BUFx2 there clocks it a little later than
# its neighbours and a BUFx12 with few loads a little earlier. The clk_s
# registers that launch into clk_h go later, because the divided clocks
# start a divider and a mux after clk_s. The clk_q registers on either
# side of a crossing with clk_h go earlier, because the clk_q tree spans
# the whole block and comes out later than clk_h. A buffer in series on the
# leaf added 45 to 70 ps, which pushed clk_s past its budget.
proc crossing_pins {launch capture side} {
  set ends {}
  foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
      -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {![get_property $endpoint is_port]} {
      lappend ends $endpoint [get_property $path endpoint_clock_pin]
    }
  }
  set found {}
  foreach {endpoint clock_pin} $ends {
    if {$side eq $capture} {
      lappend found [sta::sta_to_db_pin $clock_pin]
      continue
    }
    foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
      if {[get_property $start is_port] || ![get_property $start is_register_clock]} {
        continue
      }
      set clocks [lmap clock [get_property $start clocks] {get_name $clock}]
      if {$side in $clocks && ![string match u_divider.* [get_full_name $start]]} {
        lappend found [sta::sta_to_db_pin $start]
      }
    }
  }
  return [lsort -unique $found]
}

proc own_leaves {iterms master_name prefix {feed parent}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set by_leaf {}
  foreach iterm $iterms {
    if {[string match fake* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    dict lappend by_leaf [$iterm getNet] $iterm
  }
  set count 0
  dict for {leaf loads} $by_leaf {
    set leaf_driver [driver_inst $leaf]
    if {$leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
      continue
    }
    set buffer [odb::dbInst_create $block $master "clkbuf_${prefix}_$count"]
    set net [odb::dbNet_create $block "clknet_${prefix}_$count"]
    $net setSigType CLOCK
    if {$feed eq "parent"} {
      [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
    } else {
      [$buffer findITerm A] connect $leaf
    }
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    incr count
  }
  return $count
}

set late_pins [crossing_pins clk_s clk_h clk_s]
set early_pins [lsort -unique [concat [crossing_pins clk_h clk_q clk_q] [crossing_pins clk_q clk_h clk_q]]]
# The clk_h registers on either side of a crossing with clk_q still lay
# 90 to 110 ps ahead of their clk_q partners, with clk_h 90 ps inside its
# budget: they move to a BUFx4 in series on their leaf.
set delayed_pins [lsort -unique [concat [crossing_pins clk_h clk_q clk_h] [crossing_pins clk_q clk_h clk_h]]]
set late_leaves [own_leaves $late_pins BUFx2_ASAP7_75t_SL late]
set early_leaves [own_leaves $early_pins BUFx12_ASAP7_75t_SL early]
set delayed_leaves [own_leaves $delayed_pins BUFx4_ASAP7_75t_SL delayed leaf]
utl::info FLW 824 "Crossing registers: [llength $late_pins] clk_s on $late_leaves later leaves, [llength $early_pins] clk_q on $early_leaves earlier leaves, [llength $delayed_pins] clk_h on $delayed_leaves delayed leaves."
estimate_parasitics -placement

# TIMING REPAIR
# A trial build of the tree (scripts/cts_trial.tcl) stops before repair.
if {[info exists ::env(BEACON_CTS_TRIAL)]} {
  return
}
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
global_connect
