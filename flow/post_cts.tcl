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

# DIVIDER BUFFER
# Sign-off wants a built tree between the clk_s pin and every register, and
# the port net alone reached the divider. A buffer beside the divider now
# drives its six clock pins from the port net.
set divider_net [[lindex $divider_pins 0] getNet]
if {[llength [$divider_net getBTerms]]} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] clkbuf_divider]
  set net [odb::dbNet_create $block clknet_divider]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $divider_net
  [$buffer findITerm Y] connect $net
  set x 0
  set y 0
  foreach pin $divider_pins {
    $pin disconnect
    $pin connect $net
    lassign [[$pin getInst] getLocation] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  $buffer setLocation [expr {$x / [llength $divider_pins]}] [expr {$y / [llength $divider_pins]}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 827 "Divider clocked through clkbuf_divider from [$divider_net getName]."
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

# CHAINED BUFFERS
# The tree builder splits clk_q, and each gated clock of the tracker, into a
# tree for the clock gates and one for the registers, and puts a buffer with
# a single load ahead of the register tree: 24 to 29 ps a time at SS. A tree
# buffer whose driver is a buffer or a clock gate within 50 um of its one
# load is taken out. The reach was 20 um up to r9, which left the clk_q
# register tree's first level on each side of the root (a BUFx8 46 um from
# its one load, 29 ps at SS) in every ungated clk_q path.
proc is_tree_buffer {inst} {
  return [expr {[string match BUF* [[$inst getMaster] getName]] && ![is_dummy_load $inst]}]
}

proc chained_load {buffer} {
  if {![is_tree_buffer $buffer] || [string match clkbuf_root_* [$buffer getName]] || [$buffer getName] eq "clkbuf_divider"} {
    return ""
  }
  set driver [driver_inst [[$buffer findITerm A] getNet]]
  if {$driver eq "" || !([is_tree_buffer $driver] || [string match ICG* [[$driver getMaster] getName]])} {
    return ""
  }
  set loads {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if {$load ne $buffer && ![is_dummy_load $load]} {
      lappend loads $load
    }
  }
  if {[llength $loads] != 1 || ![is_tree_buffer [lindex $loads 0]]} {
    return ""
  }
  lassign [$driver getLocation] driver_x driver_y
  lassign [[lindex $loads 0] getLocation] load_x load_y
  if {abs($load_x - $driver_x) + abs($load_y - $driver_y) > 50000} {
    return ""
  }
  return [lindex $loads 0]
}

set chained {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffer [driver_inst $net]
  if {$buffer ne "" && [chained_load $buffer] ne ""} {
    lappend chained [$buffer getName]
  }
}
set removed 0
foreach name $chained {
  set buffer [$block findInst $name]
  if {[chained_load $buffer] eq ""} {
    continue
  }
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    set load [$iterm getInst]
    if {$load eq $buffer} {
      continue
    }
    if {[is_dummy_load $load]} {
      odb::dbInst_destroy $load
      continue
    }
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
  incr removed
}
utl::info FLW 830 "Removed $removed chained tree buffers."

# GATED LEVELS
# Behind the nested Kalman gate the tree builder put three levels for 200
# registers: a BUFx12 driving eight BUFx8 cells that drive two leaves each,
# 29 to 30 ps a level at SS, and those registers were the latest gated
# clk_q sinks in r9. The small trees that feed the gates add levels too:
# two BUFx12 levels from the clk_q root to the three tracker gates, and two
# from the Kalman gate to its three nested gates. A tree buffer behind a
# clock gate, or one that feeds only clock gates, that drives at most two
# tree buffers or clock gates and nothing else, within 30 um of its own
# driver (a tree buffer), is removed and its loads join its input net. This
# runs before the gates are balanced against the ungated registers below,
# and the slew rule at the end sizes each driver for its larger load.
proc behind_gate {inst} {
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver [driver_inst $net]
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set gated_removed 0
set gated_work {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffer [driver_inst $net]
  if {$buffer eq "" || ![string match clkbuf_* [$buffer getName]] || ![is_tree_buffer $buffer]
      || [regexp {^clkbuf_(root|divider|sram|gate|late|early|delayed|span|spread|far)} [$buffer getName]]} {
    continue
  }
  set input_net [[$buffer findITerm A] getNet]
  set driver [driver_inst $input_net]
  if {$driver eq "" || ![is_tree_buffer $driver]} {
    continue
  }
  set loads {}
  set plain 1
  set gates_only 1
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load eq $buffer || [is_dummy_load $load]} {
      continue
    }
    set is_gate [string match ICG* [[$load getMaster] getName]]
    if {![is_tree_buffer $load] && !$is_gate} {
      set plain 0
    }
    if {!$is_gate} {
      set gates_only 0
    }
    lappend loads $load
  }
  if {!$plain || [llength $loads] == 0 || [llength $loads] > 2 || !($gates_only || [behind_gate $buffer])} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  lassign [$buffer getLocation] x y
  if {abs($x - $driver_x) + abs($y - $driver_y) > 30000} {
    continue
  }
  lappend gated_work [$buffer getName]
}
foreach name $gated_work {
  set buffer [$block findInst $name]
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    set load [$iterm getInst]
    if {$load eq $buffer} {
      continue
    }
    if {[is_dummy_load $load]} {
      odb::dbInst_destroy $load
      continue
    }
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
  incr gated_removed
}
utl::info FLW 833 "Removed $gated_removed gated tree buffers with at most two loads."
estimate_parasitics -placement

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
# the whole block and comes out later than clk_h. The divider buffer put
# the divided clocks about 25 ps further behind clk_s, so the clk_s launch
# registers now take their BUFx2 in series on their leaf, as the delayed
# clk_h leaves below do.

# A handle's text is its address, which changes from run to run: sort by
# pin name, so that the new leaves are numbered the same way in every run.
proc by_name {iterms} {
  set named [lmap iterm [lsort -unique $iterms] {list [$iterm getName] $iterm}]
  return [lmap pair [lsort -index 0 $named] {lindex $pair 1}]
}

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
  return [by_name $found]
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
set early_pins [by_name [concat [crossing_pins clk_h clk_q clk_q] [crossing_pins clk_q clk_h clk_q]]]
# The clk_h registers on either side of a crossing with clk_q still lay
# 90 to 110 ps ahead of their clk_q partners, with clk_h 90 ps inside its
# budget: they move to a BUFx4 in series on their leaf.
set delayed_pins [by_name [concat [crossing_pins clk_h clk_q clk_h] [crossing_pins clk_q clk_h clk_h]]]
set late_leaves [own_leaves $late_pins BUFx2_ASAP7_75t_SL late leaf]
set early_leaves [own_leaves $early_pins BUFx12_ASAP7_75t_SL early]
set delayed_leaves [own_leaves $delayed_pins BUFx4_ASAP7_75t_SL delayed leaf]

# A delayed leaf drives up to 30 registers, and its BUFx4 gave them 61 ps of
# clock slew at TT after routing. Each becomes a BUFx8 behind a BUFx2, which
# keeps most of the delay.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
for {set count 0} {$count < $delayed_leaves} {incr count} {
  set leaf_buffer [$block findInst "clkbuf_delayed_$count"]
  $leaf_buffer swapMaster [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
  set input [$leaf_buffer findITerm A]
  set buffer [odb::dbInst_create $block $delay_master "clkbuf_delayed_input_$count"]
  set net [odb::dbNet_create $block "clknet_delayed_input_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$input getNet]
  [$buffer findITerm Y] connect $net
  $input disconnect
  $input connect $net
  lassign [$leaf_buffer getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
utl::info FLW 824 "Crossing registers: [llength $late_pins] clk_s on $late_leaves later leaves, [llength $early_pins] clk_q on $early_leaves earlier leaves, [llength $delayed_pins] clk_h on $delayed_leaves delayed leaves."
estimate_parasitics -placement

# LEAF PLACE
# A leaf buffer can stand well away from the registers it drives. In r9 the
# BUFx12 of a holdover leaf stood about 30 um from its 12 registers, which
# lie within a 10 um box, and gave them 59.9 ps of clock slew at TT after
# routing: leaf nets are routed on M2 and M3, while the nets above them run
# on the clock layers. A buffer that drives only registers, and stands more
# than 15 um from their centroid, moves to that centroid.
set moved_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf_driver [driver_inst $net]
  if {$leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
    continue
  }
  set x 0
  set y 0
  set count 0
  set only_registers 1
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load eq $leaf_driver || [is_dummy_load $load]} {
      continue
    }
    set master [$load getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      set only_registers 0
      break
    }
    lassign [$load getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
    incr count
  }
  if {!$only_registers || $count == 0} {
    continue
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  lassign [$leaf_driver getLocation] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) > 15000} {
    $leaf_driver setLocation $x $y
    $leaf_driver setPlacementStatus PLACED
    incr moved_leaves
  }
}
utl::info FLW 834 "Moved $moved_leaves leaf buffers to the centroid of their registers."
estimate_parasitics -placement

# LEAF SPAN
# The tree builder can leave a few sinks far from their leaf buffer. The
# phase registers and the clk_s reset synchronizer beside the divider sat on
# a leaf about 96 um east of them, at 104 ps of clock slew at TT after
# routing. Sinks more than 40 um from their leaf buffer move to leaves of
# their own, fed from the parent of that buffer.
set far_loads {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set leaf_driver [driver_inst [$iterm getNet]]
  if {$leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
    continue
  }
  lassign [$leaf_driver getLocation] driver_x driver_y
  lassign [[$iterm getInst] getLocation] load_x load_y
  if {abs($load_x - $driver_x) + abs($load_y - $driver_y) > 40000} {
    dict lappend far_loads $leaf_driver $iterm
  }
}
set span_leaves 0
set span_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
dict for {leaf_driver loads} $far_loads {
  set parent [[$leaf_driver findITerm A] getNet]
  while {[llength $loads]} {
    lassign [[[lindex $loads 0] getInst] getLocation] seed_x seed_y
    set group {}
    set rest {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] load_x load_y
      if {abs($load_x - $seed_x) + abs($load_y - $seed_y) <= 30000} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set loads $rest
    set buffer [odb::dbInst_create $block $span_buffer "clkbuf_span_$span_leaves"]
    set net [odb::dbNet_create $block "clknet_span_$span_leaves"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr span_leaves
  }
}
utl::info FLW 828 "Moved far sinks of [dict size $far_loads] leaves onto $span_leaves leaves of their own."
estimate_parasitics -placement

# LEAF SPREAD
# A leaf can hold two groups of registers that lie apart, each within the
# far-sink reach of its buffer. The router then strings them on M2 and M3:
# r9's clknet_leaf_41_clk_h (18 registers over a 22 x 30 um box, 76 um of
# wire on M2 and M3) gave 83 ps of clock slew at TT from a buffer whose own
# output slew was 12 ps. A leaf whose registers spread over more than 45 um
# (half perimeter of their box) is cut at the median across its longer side,
# and the half further from its buffer moves to a leaf of its own, fed from
# the parent of that buffer, through a buffer of the same size, so that
# both halves keep their delay.
set spread_leaves 0
set spread_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf_driver [driver_inst $net]
  if {$leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
    continue
  }
  set registers {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] < 4} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height > 45000} {
    lappend spread_nets [list $net $registers [expr {$width >= $height ? 0 : 1}]]
  }
}
foreach entry $spread_nets {
  lassign $entry net registers axis
  set leaf_driver [driver_inst $net]
  set keyed {}
  foreach iterm $registers {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set low [lmap pair [lrange $keyed 0 [expr {$half - 1}]] {lindex $pair 1}]
  set high [lmap pair [lrange $keyed $half end] {lindex $pair 1}]
  set median [lindex $keyed $half 0]
  set driver_coordinate [lindex [$leaf_driver getLocation] $axis]
  set moved [expr {$driver_coordinate < $median ? $high : $low}]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "clkbuf_spread_$spread_leaves"]
  set new_net [odb::dbNet_create $block "clknet_spread_$spread_leaves"]
  $new_net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
  [$buffer findITerm Y] connect $new_net
  set x 0
  set y 0
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $new_net
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  $buffer setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
  $buffer setPlacementStatus PLACED
  incr spread_leaves
}
utl::info FLW 831 "Split $spread_leaves spread leaves in two."
estimate_parasitics -placement

# FAR BRANCHES
# Macros and the obstruction rule keep some of the tree builder's buffers
# off the sub-regions that they serve. In r9 the clk_q level above the
# leaves at the west edge stood at x = 89 to 90 um, behind the holdover
# history macros, and its BUFx24 drove leaves 80 to 129 um away: 150 ps of
# slew at TT on that net, and 94 ps from its output to the leaves' outputs
# at SS, where the latest clk_q registers (the configuration link) hang.
# A tree buffer's loads that are buffers more than 50 um from it move to a
# new buffer at their centroid, fed from the same net as that tree buffer:
# the level count stays, the long run becomes one point-to-point wire on
# the clock layers, and the near loads keep a short net.
set far_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set far_branches 0
set far_work {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_inst $net]
  if {$driver eq "" || ![is_tree_buffer $driver] || [string match clkbuf_root_* [$driver getName]]
      || [$driver getName] eq "clkbuf_divider"} {
    continue
  }
  set input_net [[$driver findITerm A] getNet]
  if {$input_net eq "NULL"} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load eq $driver || ![$iterm isInputSignal] || ![is_tree_buffer $load]} {
      continue
    }
    lassign [$load getLocation] load_x load_y
    if {abs($load_x - $driver_x) + abs($load_y - $driver_y) > 50000} {
      lappend far $iterm
    }
  }
  if {[llength $far]} {
    lappend far_work [list $driver $far]
  }
}
foreach entry $far_work {
  lassign $entry driver far
  set input_net [[$driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block $far_master "clkbuf_far_$far_branches"]
  set new_net [odb::dbNet_create $block "clknet_far_$far_branches"]
  $new_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $new_net
  set x 0
  set y 0
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $new_net
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  $buffer setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  incr far_branches
}
utl::info FLW 832 "Moved far loads of [llength $far_work] tree buffers onto buffers at their centroids."
estimate_parasitics -placement

# TREE SLEW
# A tree buffer whose slowest load passes 75 ps at a register's clock pin
# (about 55 ps at TT) or 50 ps at another buffer, at SS, is made one size
# larger, a round at a time. The heavy loads were on BUFx8 cells deep in the
# clk_q tree, 43 ps a stage.
proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

set leaf_sizes {BUFx2 BUFx4 BUFx8 BUFx12 BUFx16f BUFx24}
set upsized 0
for {set round 0} {$round < 3} {incr round} {
  set slow_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[pin_slew $pin] > 75} {
      lappend slow_pins $pin
    }
  }
  foreach pin [get_pins -of_objects [get_cells clkbuf_*] -filter "direction == input"] {
    if {[pin_slew $pin] > 50} {
      lappend slow_pins $pin
    }
  }
  set slow_drivers {}
  foreach pin $slow_pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set driver [driver_inst [$iterm getNet]]
    if {$driver ne "" && $driver ni $slow_drivers} {
      lappend slow_drivers $driver
    }
  }
  set changed 0
  foreach driver $slow_drivers {
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_SL$} [[$driver getMaster] getName] -> size]} {
      continue
    }
    set index [lsearch $leaf_sizes $size]
    if {$index < 0 || $index == [llength $leaf_sizes] - 1} {
      continue
    }
    $driver swapMaster [[ord::get_db] findMaster [lindex $leaf_sizes [expr {$index + 1}]]_ASAP7_75t_SL]
    incr changed
  }
  if {$changed == 0} {
    break
  }
  incr upsized $changed
  estimate_parasitics -placement
}
utl::info FLW 829 "Upsized $upsized tree buffers for clock slew."

proc clock_names_of {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return $names
}

# GATE AND SRAM DRIVE
# Synthesis maps every nested gate to an ICGx1. Behind the nested Kalman gate
# the tree builder hung a BUFx24 on it, and the latest clk_q registers of run
# r15 sat below that pair (417.2 ps at SS from the clk_s pin). Read on r15's
# routed layout with sign-off's SS extraction, an ICGx2 there took 6.7 ps off
# them, and a clk_q SRAM leaf as BUFx16f took 6.2 ps off the holdover history
# macro, which its feed of 43 um then made the latest. Only clk_q SRAMs are
# resized, because an earlier clk_h SRAM would widen the clk_h skew.
set gate_resized 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^ICGx1_(ASAP7_75t_.*)$} $master_name -> flavor]} {
    continue
  }
  set heavy 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[string match BUFx24_* [[[$iterm getInst] getMaster] getName]]} {
      set heavy 1
    }
  }
  if {$heavy} {
    $inst swapMaster [[ord::get_db] findMaster ICGx2_$flavor]
    incr gate_resized
  }
}
set sram_resized 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_sram_* [$inst getName]]} {
    continue
  }
  set pin [get_pins [$inst getName]/A]
  if {"clk_q" ni [clock_names_of $pin]} {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  incr sram_resized
}
estimate_parasitics -placement
utl::info FLW 839 "Resized $gate_resized clock gates to ICGx2 and $sram_resized clk_q SRAM leaves to BUFx16f."

source $::env(BEACON_FLOW)/late_chain.tcl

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
