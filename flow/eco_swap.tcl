# HOLD ECO BY SWAPPING CELLS IN PLACE
# Starts from the final database of BEACON_ECO_FROM with sign-off's own
# parasitics and constraints at the fast corner alone (one corner in the
# session, as sign-off times it), and mends hold in that mode by giving buffers on
# each failing path, and then its launching register, the same cell at a
# slower threshold voltage. No cell moves and no wire changes, so the router is not run; a swap
# is made only where every via that joins the cell's pins lands on a pin of
# the new cell and clear of its obstructions. The result is the fill stage's
# database of this variant, for the stock final report and GDS.
#
# Run r14's routed database missed shift-mode hold at FF by 3.0 ps on one
# endpoint whose path holds a single BUFx2 (RVT) hold buffer; a route of new
# buffers on this database had cost up to two hours and 44.6 GB in run r12.
source $::env(SCRIPTS_DIR)/load.tcl
# With several threads, replace_cell on a register broke the timing graph's
# levelization (ORD-2018, then signal 11), so this session runs on one
set_thread_count 1
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(BEACON_ECO_FROM)/6_final.odb
# The constraints are sign-off's own, as its timing of this mode at FF wrote
# them out (in ns and fF). Read through the flow's session instead
# (constraints/shift.sdc with flow/gate_case.tcl), r14's database took its
# shift-mode port budgets from another reference register, and the failing
# endpoint read +9.2 ps where sign-off read -3.0.
set_cmd_units -time ns -capacitance fF
read_sdc $::env(BEACON_ECO_SIGNOFF_SDC)
set_cmd_units -time ps -capacitance fF
read_spef $::env(BEACON_ECO_SPEF_DIR)/FF.spef
set_propagated_clock [all_clocks]

set ::eco_block [ord::get_db_block]
set ::eco_db [ord::get_db]
# Hold margin in ps; a swap needs this much setup slack (ps, at FF) on the
# cell's output beforehand, since it slows every path through the cell.
set margin $::env(BEACON_ECO_HOLD_MARGIN)
set setup_floor $::env(BEACON_ECO_SWAP_SETUP)
report_worst_slack -min
report_worst_slack -max

# Slower cells of the same layout, fastest first: the same cell at a higher
# threshold voltage. The hold buffer HB2xp67 (BUFx2's outline) is not used:
# in run r17's ECO it broke the deck's M1.W.1 width rule at four places.
proc slower_masters {name} {
  set out {}
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $name -> base vt]} {
    return $out
  }
  set order {SL L R}
  foreach v [lrange $order [expr {[lsearch $order $vt] + 1}] end] {
    lappend out ${base}_ASAP7_75t_$v
  }
  return $out
}

# A point of the instance's placed outline in its master's coordinates
proc to_master {inst x y} {
  set box [$inst getBBox]
  set w [expr {[$box xMax] - [$box xMin]}]
  set h [expr {[$box yMax] - [$box yMin]}]
  set rx [expr {$x - [$box xMin]}]
  set ry [expr {$y - [$box yMin]}]
  switch [$inst getOrient] {
    R0 { return [list $rx $ry] }
    MX { return [list $rx [expr {$h - $ry}]] }
    MY { return [list [expr {$w - $rx}] $ry] }
    R180 { return [list [expr {$w - $rx}] [expr {$h - $ry}]] }
    default { error "ECO swap: orientation [$inst getOrient] of [$inst getName] not handled" }
  }
}

proc box_has {box x y} {
  return [expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}]
}

# Pin and obstruction shapes of a master on the metal and cut layers; the
# threshold-voltage implants differ between twins and meet no wire
proc master_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach b [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$b getTechLayer] getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
      }
    }
  }
  foreach b [$master getObstructions] {
    if {[[$b getTechLayer] getType] in {ROUTING CUT}} {
      lappend shapes [list OBS [[$b getTechLayer] getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
  }
  return [lsort $shapes]
}

# Empty when the wires at the cell suit the new master, else the reason
proc swap_refusal {inst master} {
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    return "outline [$master getWidth]x[$master getHeight] against [$old getWidth]x[$old getHeight]"
  }
  # A threshold-voltage twin has the same shapes, so the wires fit as they are
  if {[master_shapes $old] eq [master_shapes $master]} {
    return ""
  }
  set obs {}
  foreach b [$master getObstructions] {
    if {[[$b getTechLayer] getName] eq "M1"} {
      lappend obs $b
    }
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set mterm [$master findMTerm [[$iterm getMTerm] getName]]
    if {$mterm eq "NULL"} {
      return "no pin [[$iterm getMTerm] getName]"
    }
    set pins {}
    foreach mpin [$mterm getMPins] {
      foreach b [$mpin getGeometry] {
        lappend pins $b
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return "net [$net getName] has no wire"
    }
    set itr [odb::dbWirePathItr]
    $itr begin $wire
    set path [odb::dbWirePath]
    set landed 0
    while {[$itr getNextPath $path]} {
      set ps [odb::dbWirePathShape]
      while {[$itr getNextShape $ps]} {
        set s [$ps cget -shape]
        if {![$s isVia] || [$s getTechVia] eq "NULL" || [[$s getTechVia] getName] ne "VIA12"} {
          if {![$s isVia] && [[$s getTechLayer] getName] eq "M1"
              && [$s xMax] > [$box xMin] && [$s xMin] < [$box xMax]
              && [$s yMax] > [$box yMin] && [$s yMin] < [$box yMax]} {
            return "M1 wire of [$net getName] over the cell"
          }
          continue
        }
        set cx [expr {([$s xMin] + [$s xMax]) / 2}]
        set cy [expr {([$s yMin] + [$s yMax]) / 2}]
        if {![box_has $box $cx $cy]} {
          continue
        }
        lassign [to_master $inst $cx $cy] mx my
        set on 0
        foreach b $pins {
          if {[box_has $b $mx $my]} {
            set on 1
          }
        }
        if {!$on} {
          return "via of [$net getName] at ($cx, $cy) off pin [$mterm getName]"
        }
        lassign [to_master $inst [$s xMin] [$s yMin]] ax ay
        lassign [to_master $inst [$s xMax] [$s yMax]] bx by
        foreach b $obs {
          if {[expr {min($ax, $bx)}] < [$b xMax] && [expr {max($ax, $bx)}] > [$b xMin]
              && [expr {min($ay, $by)}] < [$b yMax] && [expr {max($ay, $by)}] > [$b yMin]} {
            return "via of [$net getName] at ($cx, $cy) on an obstruction"
          }
        }
        incr landed
      }
    }
    if {!$landed} {
      return "no via on pin [$mterm getName] inside the cell"
    }
  }
  return ""
}

# A forced list of "instance master" pairs only reports what the check says
# of them, and changes nothing (used to see it refuse a bad swap).
if {[info exists ::env(BEACON_ECO_SWAP_PROBE)] && $::env(BEACON_ECO_SWAP_PROBE) ne ""} {
  foreach {name mname} $::env(BEACON_ECO_SWAP_PROBE) {
    set inst [$::eco_block findInst $name]
    set master [$::eco_db findMaster $mname]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "ECO swap probe: no $name or $mname"
    }
    set why [swap_refusal $inst $master]
    utl::info FLW 853 "ECO swap probe: $name to $mname: [expr {$why eq {} ? {allowed} : "refused, $why"}]"
  }
  exit 0
}

set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
set ends {}
foreach path $paths {
  lappend ends [get_full_name [get_property $path endpoint]]
}
utl::info FLW 850 "ECO swap: [llength $ends] endpoints under the hold margin of $margin ps."
set swapped 0
set short {}
foreach end $ends {
  set pin [get_pins $end]
  set slack [get_property $pin slack_min]
  set cells {}
  set path [lindex [find_timing_paths -path_delay min -through $pin -group_path_count 1] 0]
  foreach point [get_property $path points] {
    set p [get_property $point pin]
    if {[get_property $p direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $p]
    if {$cell eq ""} {
      continue
    }
    set lc [get_lib_cells -of_objects $cell]
    if {![get_property $lc is_buffer]} {
      continue
    }
    # the cell must drive this path alone
    if {[llength [get_pins -of_objects [get_nets -of_objects $p] -filter "direction == input"]] != 1} {
      continue
    }
    lappend cells $cell
  }
  # The launching register comes last: a slower one delays every path it
  # starts, which the setup floor below guards
  set start [get_property $path startpoint]
  if {![$start is_top_level_port]} {
    set cells [linsert $cells 0 [get_cells -of_objects $start]]
  }
  # nearest the endpoint first
  foreach cell [lreverse $cells] {
    if {$slack >= $margin} {
      break
    }
    set name [get_full_name $cell]
    set inst [sta::sta_to_db_inst $cell]
    set out [get_pins -of_objects $cell -filter "direction == output"]
    if {[get_property $out slack_max] < $setup_floor} {
      utl::info FLW 851 "ECO swap: $name kept, setup [format %.1f [get_property $out slack_max]] ps under $setup_floor."
      continue
    }
    foreach mname [slower_masters [get_property $cell ref_name]] {
      set master [$::eco_db findMaster $mname]
      if {$master eq "NULL"} {
        continue
      }
      set why [swap_refusal $inst $master]
      if {$why ne ""} {
        utl::info FLW 852 "ECO swap: $name to $mname refused: $why."
        continue
      }
      set was [get_property $cell ref_name]
      replace_cell $cell $mname
      set now [get_property $pin slack_min]
      if {$now <= $slack} {
        replace_cell $cell $was
        continue
      }
      utl::info FLW 854 "ECO swap: $name $was to $mname, hold at $end [format %.1f $slack] to [format %.1f $now] ps, output slew [format %.1f [get_property $out slew_max]] ps at FF."
      set slack $now
      incr swapped
      if {$slack >= $margin} {
        break
      }
    }
  }
  if {$slack < 0} {
    lappend short "$end [format %.1f $slack]"
  }
}
report_worst_slack -min
report_worst_slack -max
utl::info FLW 855 "ECO swap: $swapped cells swapped."
if {[llength $short]} {
  error "ECO swap: hold still negative at [join $short {, }]"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
