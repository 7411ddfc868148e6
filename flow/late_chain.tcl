# LATE CHAIN
# Sourced by flow/post_cts.tcl after the tree slew rule, and on its own on a
# tree database for a trial.
#
# In run r13 the clk_q insertion at SS, with sign-off's extraction, was
# 423.8 ps against its 420 ps budget. Only one leaf was over: the 20 latest
# registers sat on clkbuf_leaf_156_clk_q_regs in the decimator's third
# half-band filter at the east end, and every other clk_q register was at
# 418.1 ps or less. Their clock path holds eight buffer levels after the mux.
# The second and third, clkbuf_1_1_0_clk_q_regs and clkbuf_1_1_1_clk_q_regs,
# are two BUFx8 cells in series, 81 um from the root's first buffer, where
# the first has a single load and so only repeats the wire (26.3 ps at SS).
# The chained-buffer rule keeps it, since its load lies beyond that rule's
# 50 um. Its twin on the west side, clkbuf_1_0_0_clk_q_regs, leads to the
# configuration link, which holds the earliest ungated registers.
#
# On r13's tree database, global route with and without the east buffer
# (placement and tree otherwise unchanged, one corner, global-route
# parasitics) moved each of the 3,540 registers below it by -17.1 to -18.2 ps
# and no other register by more than 1 ps; the west twin removed as well
# took the earliest register 13.4 ps earlier, for 85.4 ps of skew at global
# route.
#
# So a single-load buffer of the tree builder on the clock path of the
# domain's latest register is removed, and its load joins its input net,
# when the domain's skew, counted with the buffer's whole delay taken off
# every register below it, stays at or under 70 ps at tree time, 10 ps
# inside the 80 ps limit (on r13's tree: 64.7 ps before, 67.9 ps after).
# It runs on clk_q only, the one clock whose insertion is over its budget,
# for a few rounds, each on fresh parasitics.

set late_chain_clock clk_q
set late_chain_skew_ps 70
set late_chain_rounds 3

proc late_chain_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc late_chain_master {inst} {
  return [[$inst getMaster] getName]
}

# The loads of a net that drive something: a dummy load hung by the tree
# builder has no output net.
proc late_chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getSigType] eq "POWER" || [$iterm getSigType] eq "GROUND"} {
      continue
    }
    set inst [$iterm getInst]
    set drives 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set drives 1
      }
    }
    if {$drives || ![regexp {^(BUF|INV)} [late_chain_master $inst]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc late_chain_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The register and macro clock pins below a tree cell, through buffers,
# inverters and clock gates
proc late_chain_sinks {inst} {
  set sinks {}
  set net [late_chain_output $inst]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [late_chain_loads $net] {
    set load [$iterm getInst]
    if {[regexp {^(BUF|INV|ICG)} [late_chain_master $load]]} {
      lappend sinks {*}[late_chain_sinks $load]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# A buffer that the tree builder made, with one load that is a buffer
proc late_chain_candidate {inst} {
  if {![regexp {^clkbuf_[0-9]} [$inst getName]] || ![string match BUF* [late_chain_master $inst]]} {
    return 0
  }
  set loads [late_chain_loads [late_chain_output $inst]]
  if {[llength $loads] != 1} {
    return 0
  }
  return [string match BUF* [late_chain_master [[lindex $loads 0] getInst]]]
}

set late_chain_removed {}
for {set round 0} {$round < $late_chain_rounds} {incr round} {
  estimate_parasitics -placement
  # Arrivals of the domain's registers, by database pin
  set arrivals {}
  set latest ""
  foreach pin [all_registers -clock [get_clocks $late_chain_clock] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [late_chain_master $inst]] || [string match u_divider.* [$inst getName]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    dict set arrivals $iterm $arrival
    if {$latest eq "" || $arrival > [dict get $arrivals $latest]} {
      set latest $iterm
    }
  }
  if {$latest eq ""} {
    utl::error FLW 836 "Late chain: $late_chain_clock reaches no register."
  }
  set all_arrivals [dict values $arrivals]
  set old_latest [tcl::mathfunc::max {*}$all_arrivals]
  set old_earliest [tcl::mathfunc::min {*}$all_arrivals]

  # The single-load buffers on the latest register's clock path
  set path {}
  set net [$latest getNet]
  while {$net ne "NULL"} {
    set driver [late_chain_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|ICG|AO22)} [late_chain_master $driver]]} {
      break
    }
    if {[late_chain_candidate $driver]} {
      lappend path $driver
    }
    set input_net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set input_net [$iterm getNet]
        break
      }
    }
    set net $input_net
  }

  set chosen ""
  foreach buffer $path {
    set name [$buffer getName]
    set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    set below {}
    foreach iterm [late_chain_sinks $buffer] {
      if {[dict exists $arrivals $iterm]} {
        dict set below $iterm 1
      }
    }
    set new_latest ""
    set new_earliest ""
    dict for {iterm arrival} $arrivals {
      if {[dict exists $below $iterm]} {
        set arrival [expr {$arrival - $delay}]
      }
      if {$new_latest eq "" || $arrival > $new_latest} {
        set new_latest $arrival
      }
      if {$new_earliest eq "" || $arrival < $new_earliest} {
        set new_earliest $arrival
      }
    }
    set new_skew [expr {$new_latest - $new_earliest}]
    utl::info FLW 837 [format "Late chain: %s (%s, %.1f ps, %d registers below), skew %.1f to %.1f ps, latest %.1f to %.1f ps." \
      $name [late_chain_master $buffer] $delay [dict size $below] [expr {$old_latest - $old_earliest}] $new_skew $old_latest $new_latest]
    if {$new_skew <= $late_chain_skew_ps && $new_latest < $old_latest} {
      set chosen $buffer
      break
    }
  }
  if {$chosen eq ""} {
    break
  }
  set input_net [[$chosen findITerm A] getNet]
  set output_net [[$chosen findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    set load [$iterm getInst]
    if {$load eq $chosen} {
      continue
    }
    $iterm disconnect
    if {[$iterm isInputSignal]} {
      set drives 0
      foreach other [$load getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set drives 1
        }
      }
      if {$drives} {
        $iterm connect $input_net
      } else {
        odb::dbInst_destroy $load
      }
    }
  }
  lappend late_chain_removed [$chosen getName]
  odb::dbInst_destroy $chosen
  odb::dbNet_destroy $output_net
}
estimate_parasitics -placement
utl::info FLW 838 "Late chain: removed [llength $late_chain_removed] buffers ([join $late_chain_removed {, }])."
