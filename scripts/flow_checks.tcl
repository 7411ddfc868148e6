# Run as: openroad -exit scripts/flow_checks.tcl, with BEACON_DB set to a
# placed database and BEACON_SDC to one mode's constraints. Prints CHECK
# lines and ends with a count of failures.

set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc check {ok message} {
  global failures
  if {$ok} {
    puts "CHECK pass $message"
  } else {
    puts "CHECK FAIL $message"
    incr failures
  }
}

# LIBRARIES AND DATABASE
foreach vt {L R SL} {
  set tag [dict get {L LVT R RVT SL SLVT} $vt]
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${tag}_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram7_64x28 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(BEACON_DB)

# CONSTRAINTS
# Every object that the SDC names must exist. OpenSTA reports a name that
# matches nothing as a warning, which the calling script counts.
set ::clock_tree_built 0
source $::env(BEACON_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set report [sta::redirect_string_end]
puts $report

# Three kinds are left out. Scan inputs have no timing check while scan_en
# is held at 0. An endpoint that only a set_max_delay bounds is constrained,
# although check_setup lists it. OpenSTA passes no edge through a clock gate
# whose test enable is held at 1, so registers behind the tracker's gates
# are timed in shift only by sign-off.
set scan_en_held [expr {![info exists ::flow_scan_en_free]}]
proc behind_clock_gate {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return 0
  }
  set clock_iterm [[$iterm getInst] findITerm CLK]
  if {$clock_iterm eq "NULL"} {
    return 0
  }
  set clock_net [$clock_iterm getNet]
  if {$clock_net eq "NULL"} {
    return 0
  }
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set unconstrained {}
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning:* $name]} {
    continue
  }
  if {$scan_en_held && [string match */SI $name]} {
    continue
  }
  # In shift, scan_en held at 1 leaves the functional D input untimed, and the
  # history SRAM inputs come only from registers behind the tracker's gates
  if {[info exists ::env(BEACON_MODE)] && $::env(BEACON_MODE) eq "shift"} {
    if {[string match */D $name] || [string match u_tracker.u_holdover.u_history_*.u_macro/* $name]} {
      continue
    }
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set bounded [find_timing_paths -to $pin -path_delay max]
    if {[llength $bounded] && [get_property [lindex $bounded 0] slack] < 1e6} {
      continue
    }
    if {[info exists ::env(BEACON_MODE)] && $::env(BEACON_MODE) eq "shift" && [behind_clock_gate $pin]} {
      continue
    }
  }
  # A scan output whose chain ends on a register behind those gates is
  # untimed in shift for the same reason
  set port [get_ports -quiet $name]
  if {$port ne "" && [info exists ::env(BEACON_MODE)] && $::env(BEACON_MODE) eq "shift"} {
    set starts [get_fanin -to $port -startpoints_only -flat]
    set gated [llength $starts]
    foreach start $starts {
      if {[get_property $start is_port] || ![behind_clock_gate $start]} {
        set gated 0
      }
    }
    if {$gated} {
      puts "behind a clock gate: $name"
      continue
    }
  }
  lappend unconstrained $name
}
foreach name [lrange $unconstrained 0 9] {
  puts "unconstrained: $name"
}
check [expr {[llength $unconstrained] == 0}] "check_setup finds no unconstrained endpoint, unclocked register or loop ([llength $unconstrained])"

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set placed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
    && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  lassign [$inst getOrigin] x y
  set on_grid [expr {$x % $grid == 0 && $y % $grid == 0}]
  set clear 1
  foreach other $macros {
    if {$other ne $inst} {
      set other_box [$other getBBox]
      if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax]
          && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
        set clear 0
      }
    }
  }
  check [expr {$placed && $inside && $on_grid && $clear}] "macro $name is fixed, inside the core, on the grid and clear"
}
sta::redirect_string_begin
set placement_failed [catch {check_placement -verbose} placement_message]
set placement_report [sta::redirect_string_end]
check [expr {!$placement_failed}] "check_placement is clean $placement_message"

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
check [expr {$unconnected == 0}] "every supply pin is on a supply net ($unconnected unconnected)"
foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net} message]
  check [expr {!$failed}] "$net reaches every cell from its pins $message"
}

puts "flow checks: $failures failed"
if {$failures} {
  exit 1
}
