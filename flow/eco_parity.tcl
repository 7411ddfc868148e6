source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BEACON_ECO_FROM)/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]

# START STATE
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
set start_count [dict size $start_places]

# Registers by the name that synthesis gave them, without escapes and
# without the cell type that yosys appends
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  dict set registers $name $inst
  if {[regsub {\$_[A-Z0-9_]+_$} $name {} base]} {
    dict set registers $base $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "ECO parity: no cell $name in the start database"
  }
  return [dict get $::registers $name]
}

# Pins of each net as they were at the start, taken before its first edit
set start_pins {}
set new_nets {}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc touch {net} {
  set name [$net getName]
  if {![dict exists $::start_pins $name] && ![dict exists $::new_nets $name]} {
    dict set ::start_pins $name [net_pins $net]
  }
}
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  touch $net
  $iterm connect $net
  return $old
}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  dict set ::new_nets $name $net
  return $net
}

# EDIT LIST
set endpoints {}
set gates {}
set leaves {}
set removed {}
set edits [open $::env(BEACON_ECO_EDITS)]
foreach line [split [read $edits] "\n"] {
  switch [lindex $line 0] {
    endpoint { lappend endpoints [lrange $line 1 end] }
    gate { lappend gates [lrange $line 1 end] }
    leaf { dict set leaves [lindex $line 1] [lrange $line 2 end] }
    removed { lappend removed [lindex $line 2] }
  }
}
close $edits
utl::info FLW 870 "ECO parity: [llength $endpoints] changed register inputs, [llength $gates] gates to copy, [llength $removed] registers removed."

# COPIED CONES
# Each cone net of the patched netlist becomes a new net, except at its
# leaves, which are the start database's own register outputs and ports.
set cone_nets {}
proc cone_net {label} {
  if {[dict exists $::cone_nets $label]} {
    return [dict get $::cone_nets $label]
  }
  if {[dict exists $::leaves $label]} {
    lassign [dict get $::leaves $label] kind name pin
    if {$kind eq "register"} {
      set iterm [[register $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "ECO parity: no pin $pin on $name"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [new_net "parity_eco_net_[dict size $::cone_nets]"]
        $iterm connect $net
      }
    } else {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "ECO parity: no port $name"
      }
      set net [$bterm getNet]
    }
  } else {
    set net [new_net "parity_eco_net_[dict size $::cone_nets]"]
  }
  dict set ::cone_nets $label $net
  return $net
}

set added {}
set index 0
foreach gate $gates {
  lassign $gate source master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO parity: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master "parity_eco_$index"]
  incr index
  lappend added [list $inst $source]
  foreach {pin label} $pins {
    move_pin [$inst findITerm $pin] [cone_net $label]
  }
}

set sweep_nets {}
foreach endpoint $endpoints {
  lassign $endpoint name pin label
  set iterm [[register $name] findITerm $pin]
  set old [move_pin $iterm [cone_net $label]]
  if {$old ne "NULL"} {
    lappend sweep_nets $old
  }
}

# REMOVED REGISTERS
# Their inputs other than the scan input are let go first, so that the
# sweep below takes their cones.
foreach name $removed {
  set inst [register $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    touch $net
    $iterm disconnect
    lappend sweep_nets $net
  }
}

# DEAD GATES
# A cell that drives nothing any more goes, and its inputs are looked at in
# turn. Registers that the patched netlist keeps, macros and cells with no
# output are never taken.
set swept {}
proc is_register {inst} {
  set name [string map {\\ {}} [$inst getName]]
  return [expr {[regexp {\$_[A-Z0-9_]+_$} $name] || [[$inst getMaster] isBlock]}]
}
while {[llength $sweep_nets]} {
  set net [lindex $sweep_nets 0]
  set sweep_nets [lrange $sweep_nets 1 end]
  if {[$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      incr loads
    }
  }
  if {$loads || [llength $drivers] != 1} {
    continue
  }
  set inst [[lindex $drivers 0] getInst]
  if {[is_register $inst]} {
    continue
  }
  set live 0
  foreach iterm [$inst getITerms] {
    set out [$iterm getNet]
    if {[$iterm isOutputSignal] && $out ne "NULL" && $out ne $net && [llength [$out getITerms]] > 1} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set in [$iterm getNet]
    if {$in ne "NULL" && ![$in isSpecial]} {
      touch $in
      if {![$iterm isOutputSignal]} {
        lappend sweep_nets $in
      }
    }
  }
  lappend swept [list [$inst getName] [[$inst getMaster] getName] "dead gate"]
  odb::dbInst_destroy $inst
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}

# SCAN CHAINS
# A removed register's scan input net takes over what its output still
# drives, which can only be the next link of its chain.
proc is_buffer {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}
foreach name $removed {
  set inst [register $name]
  set scan_in [[$inst findITerm SI] getNet]
  set out [[$inst findITerm QN] getNet]
  if {$out ne "NULL"} {
    touch $out
    foreach iterm [$out getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      set load [$iterm getInst]
      set mterm [$iterm getMTerm]
      if {[$mterm getName] ne "SI" && ![is_buffer [$load getMaster]]} {
        error "ECO parity: removed register $name still drives [$load getName]/[$mterm getName]"
      }
    }
  }
  if {$scan_in ne "NULL"} {
    touch $scan_in
  }
  [$inst findITerm SI] disconnect
  [$inst findITerm QN] disconnect
  if {$out ne "NULL" && $scan_in ne "NULL"} {
    if {[llength [$out getBTerms]]} {
      if {[llength [$scan_in getBTerms]]} {
        error "ECO parity: $name is a chain of its own between two ports"
      }
      foreach iterm [$scan_in getITerms] {
        move_pin $iterm $out
      }
      odb::dbNet_destroy $scan_in
    } else {
      foreach iterm [$out getITerms] {
        move_pin $iterm $scan_in
      }
      odb::dbNet_destroy $out
    }
  }
  lappend swept [list [$inst getName] [[$inst getMaster] getName] "register not in the patched netlist"]
  odb::dbInst_destroy $inst
}
utl::info FLW 871 "ECO parity: [llength $added] cells added, [llength $swept] removed."

# PLACEMENT
# Each new cell starts at the mean of the cells that it drives, or of its
# drivers where it drives only new cells that are not placed yet. The fill
# around that point is taken out, every start cell is LOCKED, and the
# legaliser takes the new cells to free sites nearby. Fill that no new cell
# covers is put back under its own name, and the gaps left are filled anew.
proc mean_location {inst direction} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$iterm isOutputSignal] != ($direction eq "loads")} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell isPlaced] && [$other isOutputSignal] != ($direction eq "loads")} {
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set unplaced [lmap entry $added {lindex $entry 0}]
while {[llength $unplaced]} {
  foreach direction {loads drivers} {
    set waiting {}
    foreach inst $unplaced {
      set location [mean_location $inst $direction]
      if {[llength $location]} {
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
      } else {
        lappend waiting $inst
      }
    }
    if {[llength $waiting] < [llength $unplaced]} {
      break
    }
  }
  if {[llength $waiting] == [llength $unplaced]} {
    error "ECO parity: [llength $unplaced] new cells connect to no placed cell"
  }
  set unplaced $waiting
}

# BRANCH BUFFERS
# A start net that now reaches a new cell far from its driver would carry
# that wire on the driver alone. On release 1.2's database the bank register
# u_overlap_buffer.write_bank (SDFHx1) reached the extractor's new gate 201 um
# away: 37.8 fF and 480 to 574 ps of slew at SS on placement estimates,
# against the 320 ps limit. A new load further than BEACON_ECO_BRANCH_UM from
# its start driver is driven by a buffer of its own (BEACON_ECO_BRANCH_BUFFER),
# placed at that driver, so that the driver sees only a short stub.
set branch_reach [expr {$::env(BEACON_ECO_BRANCH_UM) * [$block getDbUnitsPerMicron]}]
set branch_master [$db findMaster $::env(BEACON_ECO_BRANCH_BUFFER)]
if {$branch_master eq "NULL"} {
  error "ECO parity: no master $::env(BEACON_ECO_BRANCH_BUFFER)"
}
set new_cells {}
foreach entry $added {
  dict set new_cells [[lindex $entry 0] getName] 1
}
set branches 0
dict for {label leaf} $leaves {
  if {![dict exists $cone_nets $label] || [lindex $leaf 0] ne "register"} {
    continue
  }
  set net [dict get $cone_nets $label]
  set driver [register [lindex $leaf 1]]
  lassign [$driver getLocation] dx dy
  set far {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $new_cells [$inst getName]] || [$iterm isOutputSignal]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $dx) + abs($y - $dy) > $branch_reach} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    continue
  }
  set buffer [odb::dbInst_create $block $branch_master "parity_eco_buf_$branches"]
  set out [new_net "parity_eco_branch_$branches"]
  move_pin [$buffer findITerm A] $net
  foreach iterm $far {
    move_pin $iterm $out
  }
  move_pin [$buffer findITerm Y] $out
  $buffer setLocation $dx $dy
  $buffer setPlacementStatus PLACED
  lappend added [list $buffer "branch of [$net getName]"]
  utl::info FLW 873 "ECO parity: [$buffer getName] drives [llength $far] loads of [$net getName] from [$driver getName]."
  incr branches
}

# Fill within 2 um across and one row up or down of each new cell
set dbu [$block getDbUnitsPerMicron]
set reach_x [expr {2 * $dbu}]
set reach_y [[lindex [$block getRows] 0] getSite]
set reach_y [$reach_y getHeight]
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  foreach entry $added {
    lassign [[lindex $entry 0] getLocation] x y
    if {[$box xMax] > $x - $reach_x && [$box xMin] < $x + $reach_x
        && [$box yMax] > $y - $reach_y && [$box yMin] < $y + 2 * $reach_y} {
      lappend fill [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
      odb::dbInst_destroy $inst
      break
    }
  }
}

proc lock_start_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
set locked [lock_start_cells]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set fill_removed {}
foreach entry $fill {
  lassign $entry name master location orient status
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  set box [$inst getBBox]
  foreach new $added {
    set other [[lindex $new 0] getBBox]
    if {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax]
        && [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]} {
      lappend fill_removed [list $name [$master getName] "fill under a new cell"]
      odb::dbInst_destroy $inst
      break
    }
  }
}

# The filler works on the legaliser's last view of the rows, so the rows
# are read again, with every cell held, before the gaps are filled.
foreach entry $added {
  [lindex $entry 0] setPlacementStatus LOCKED
}
set locked [lock_start_cells]
detailed_placement
set before_fill [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
set fill_added [expr {[llength [$block getInsts]] - $before_fill}]
foreach inst [concat $locked [lmap entry $added {lindex $entry 0}]] {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [list [$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "ECO parity: [llength $moved] start cells moved, first [lindex $moved 0]"
}

# NETS TO ROUTE AGAIN
# Every net whose pins changed loses its wires and guides here; the routing
# step routes them again.
set reroute {}
foreach name [lsort [concat [dict keys $start_pins] [dict keys $new_nets]]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set before [expr {[dict exists $start_pins $name] ? [dict get $start_pins $name] : {}}]
  set after [net_pins $net]
  if {$before eq $after} {
    continue
  }
  lappend reroute [list $net [llength $before] [llength $after]]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}

# REPORT
set report [open $::env(REPORTS_DIR)/eco_parity.rpt w]
puts $report "start $::env(BEACON_ECO_FROM)/6_final.odb, $start_count cells"
puts $report "cells_added [expr {[llength $added] + $fill_added}] ([llength $added] logic, $fill_added fill)"
puts $report "cells_removed [expr {[llength $swept] + [llength $fill_removed]}] ([llength $swept] logic, [llength $fill_removed] fill)"
puts $report "nets_rerouted [llength $reroute]"
puts $report "start cells moved [llength $moved]"
puts $report "\nADDED (cell, master, x, y in um, patched netlist's cell)"
foreach entry $added {
  lassign $entry inst source
  lassign [$inst getLocation] x y
  puts $report [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $source]
}
puts $report "\nREMOVED (cell, master, reason)"
foreach entry [concat $swept $fill_removed] {
  puts $report [join $entry " "]
}
puts $report "\nJOINED (cone leaf, its net in the database)"
dict for {label leaf} $leaves {
  if {[dict exists $cone_nets $label]} {
    puts $report "[join $leaf /] [[dict get $cone_nets $label] getName]"
  }
}
puts $report "\nREROUTE (net, pins at the start, pins now, span of its cells in um)"
foreach entry $reroute {
  lassign $entry net before after
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[llength $xs] ? ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) : 0}]
  puts $report [format "%s %d %d %.1f" [$net getName] $before $after $span]
}
close $report

set nets [open $::env(RESULTS_DIR)/6_0_eco_nets.txt w]
foreach entry $reroute {
  puts $nets [[lindex $entry 0] getName]
}
close $nets
utl::info FLW 872 "ECO parity: cells_added [expr {[llength $added] + $fill_added}], cells_removed [expr {[llength $swept] + [llength $fill_removed]}], nets_rerouted [llength $reroute], start cells moved 0."

write_db $::env(RESULTS_DIR)/6_0_eco_netlist.odb
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_0_eco_netlist.v
