set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

# DOMAIN OF EACH SCAN FLOP
# The clock net is followed up through clock gates to the clock mux that
# drives it, so a chain never mixes clocks.
proc clock_root {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  dict lappend domains $root $inst
}

# CHAINS PER DOMAIN
# Each domain gets at least one chain, the rest by largest remainder.
set total 0
dict for {root flops} $domains {
  incr total [llength $flops]
}
set domain_names [lsort [dict keys $domains]]
set spare [expr {$chain_count - [llength $domain_names]}]
set remainders {}
set chains_of {}
foreach root $domain_names {
  set share [expr {$spare * [llength [dict get $domains $root]] / double($total)}]
  dict set chains_of $root [expr {1 + int($share)}]
  lappend remainders [list $root [expr {$share - int($share)}]]
}
set left [expr {$chain_count - [tcl::mathop::+ {*}[dict values $chains_of]]}]
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$left <= 0} {
    break
  }
  dict incr chains_of [lindex $entry 0]
  incr left -1
}

# ORDER BY LOCATION
# Columns 5 um wide, walked south to north and back, so each link is short.
proc serpentine {flops dbu} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {int($x / (5.0 * $dbu))}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# STITCH
# SDFH has only QN, so every link inverts.
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain 0
foreach root $domain_names {
  set ordered [serpentine [dict get $domains $root] $dbu]
  set count [dict get $chains_of $root]
  set length [expr {int(ceil([llength $ordered] / double($count)))}]
  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $ordered [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    set net [$scan_in getNet]
    foreach inst $members {
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_link_[$inst getName]"]
        [$inst findITerm QN] connect $net
      }
    }

    # The tie cell that held scan_out low goes with its net
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      set loads 0
      set ties {}
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend ties [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old_net
      }
    }

    puts $report "chain $chain domain $root length [llength $members]"
    foreach inst $members {
      puts $report "  [$inst getName]"
    }
    utl::info FLW 812 "Scan chain $chain: $root, [llength $members] flops."
    incr chain
  }
}
close $report

# STATIC CONTROL NETS
source $::env(BEACON_FLOW)/control_nets.tcl
