# SLEW AND HOLD ECO ON THE ROUTED DATABASE
# Starts from the final database of BEACON_ECO_FROM with sign-off's own
# parasitics at both corners, repairs slew and hold in the mode of BEACON_ECO_SDC,
# and routes the changed nets again. The result is the fill stage's
# database of this variant, for the stock final report and GDS, with the
# flow's own constraints copied beside it.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BEACON_ECO_FROM)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(BEACON_ECO_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(BEACON_FLOW)/final_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
# In shift mode the clock gates must pass scan_clk (flow/gate_case.tcl)
if {[file tail $::env(BEACON_ECO_SDC)] eq "shift.sdc"} {
  source $::env(BEACON_FLOW)/gate_case.tcl
  hold_scan_enable_at_flops
}
read_spef -corner slow $::env(BEACON_ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(BEACON_ECO_SPEF_DIR)/FF.spef

set block [ord::get_db_block]
report_worst_slack -min
report_worst_slack -max

# EDITS
remove_fillers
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
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
global_route -start_incremental
# Slew first (BEACON_ECO_SLEW_MARGIN, in percent as the flow's SLEW_MARGIN),
# then hold (BEACON_ECO_HOLD_MARGIN, in ps); an empty margin leaves that
# repair out. Run r12's routed database broke the 320 ps slew limit on one
# 68-load net whose wire the flow's estimates had undercounted.
if {$::env(BEACON_ECO_SLEW_MARGIN) ne ""} {
  repair_design -slew_margin $::env(BEACON_ECO_SLEW_MARGIN) -verbose
}
if {$::env(BEACON_ECO_HOLD_MARGIN) ne ""} {
  repair_timing -hold -hold_margin $::env(BEACON_ECO_HOLD_MARGIN) -verbose
}

# Only new and resized cells move in legalisation
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again: those whose pins changed, and every net of a new,
# moved or resized cell. Neighbours keep their wires, since the router moves
# them where it must. On r12 the wires of every cell within 1 um of the one
# new buffer were destroyed too: 57 more nets, named in 178 of 232 markers.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  lappend changed $inst
}
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $touched $name]} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
utl::info FLW 841 "ECO: [llength $changed] new, moved or resized cells."
global_route -end_incremental
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
report_worst_slack -min
report_worst_slack -max
utl::info FLW 840 "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets to route again."

# ROUTING
# DRT-1231 (a pin without an access point) can name an untouched pin: on r11
# and r12 the same flip-flop's SE pin, 200 and 140 um from the edits. The
# stage then stops, and the next run takes its log as ECO_CLEAR_FROM_LOG and
# destroys the wires on each named cell first. A second detailed_route in one
# session keeps the first one's partial routing and markers (r12: 232 markers
# that 60 passes never visited), so the route is never retried here.
proc pins_without_access {log} {
  set pins {}
  set f [open $log r]
  foreach line [split [read $f] "\n"] {
    if {[regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins $pin
    }
    if {[regexp {\[INFO FLW-0842\] .* destroyed, for (\S+)\.$} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $f
  return [lsort -unique $pins]
}
set_propagated_clock [all_clocks]

# Pins named by an earlier ECO route on this database, and those it had
# cleared itself, from its log (copied by make flow-eco
# ECO_CLEAR_FROM_LOG=... to eco_clear_from.log)
set cleared {}
set clear_log $::env(RESULTS_DIR)/eco_clear_from.log
if {[file exists $clear_log]} {
  set cleared [pins_without_access $clear_log]
}
foreach pin $cleared {
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL"} {
    error "ECO route: no cell for pin $pin"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      utl::info FLW 842 "ECO route: wires of [$net getName] destroyed, for $pin."
    }
  }
}
utl::info FLW 844 "ECO route: [llength $cleared] pins cleared from an earlier route's log."

set log $::env(LOG_DIR)/6_0_eco.log
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
if {[catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} err]} {
  if {![string match *DRT-1231* $err]} {
    error "ECO route: $err"
  }
  set named {}
  foreach pin [pins_without_access $log] {
    if {[lsearch -exact $cleared $pin] < 0} {
      lappend named $pin
    }
  }
  if {![llength $named]} {
    error "ECO route stopped with DRT-1231 and no pin that was not already cleared"
  }
  error "ECO route stopped with DRT-1231 on [join $named {, }]. Run the stage again with ECO_CLEAR_FROM_LOG=$log"
}
utl::info FLW 843 "ECO route done; [llength $cleared] pins cleared before it."

# Route result
set f [open $drc_report r]
set violations [regexp -all -line {^violation type:} [read $f]]
close $f
if {$violations > 0} {
  write_db $::env(RESULTS_DIR)/6_0_eco_route.odb
  error "ECO route left $violations violations ($drc_report); its database is 6_0_eco_route.odb"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
