# Run through the flow's environment, one corner a session:
# make -f flow/flow.mk clock-check (BEACON_DB, BEACON_CORNER slow or fast)

set corner $::env(BEACON_CORNER)
set corner_tag [dict get {slow ss fast ff} $corner]
set insertion_limit_ps {clk_s 350 clk_h 420 clk_q 420}
set skew_limit_ps 80
set crossing_limit_ps 80
set misses {}

# LIBRARIES, DATABASE AND CONSTRAINTS
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(BEACON_DB)
set ::clock_tree_built 1
source $::env(BEACON_FUNC_SDC)

# PARASITICS
# A routed database is extracted. Before routing the clock wires are
# estimated on M5, as the flow does, or read from a global route
# (BEACON_GLOBAL_ROUTE=1) to judge a tree trial.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(BEACON_SPEF)] && $::env(BEACON_SPEF) ne ""} {
  read_spef $::env(BEACON_SPEF)
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} elseif {[info exists ::env(BEACON_GLOBAL_ROUTE)] && $::env(BEACON_GLOBAL_ROUTE) eq "1"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return $names
}

proc arrival_ps {pin} {
  return [get_property $pin arrival_max_rise]
}

proc figure {key value} {
  puts [format "%s %.1f" $key $value]
}

# The clock pins of an instance that one clock reaches. An SRAM has a
# write clock and a read clock.
proc clock_pins_of {inst clock} {
  set found {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock] && $clock in [clock_names $pin]} {
      lappend found $pin
    }
  }
  return $found
}

# INSERTION AND SKEW
# Arrivals are late rising edges at the register and SRAM clock pins,
# counted from the clk_s pin: the arrival at the pin, which the SDC's
# driving cell sets outside the block, is taken off. It is read as the
# earliest arrival on the pin's own net (named clk_s). The divider and the clock gates
# sit inside the tree, so they are no sinks of their domain.
set ::pin_arrival ""
foreach pin [get_pins -of_objects [get_nets clk_s]] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$::pin_arrival eq "" || $arrival < $::pin_arrival} {
    set ::pin_arrival $arrival
  }
}
if {$::pin_arrival eq ""} {
  puts "MISS no arrival on the clk_s pin's net"
  exit 1
}
figure beacon_cru_clk_s_pin_arrival_${corner_tag}_ps $::pin_arrival

proc arrival_ps {pin} {
  return [expr {[get_property $pin arrival_max_rise] - $::pin_arrival}]
}
set sinks {}
foreach clock {clk_s clk_h clk_q} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [get_cells -of_objects $pin]
    set inst_name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {[string match u_divider.* $inst_name] || [string match ICG* $master]} {
      continue
    }
    if {$clock ni [clock_names $pin]} {
      continue
    }
    lappend arrivals [list [arrival_ps $pin] [get_full_name $pin]]
  }
  if {[llength $arrivals] == 0} {
    lappend misses "$clock reaches no register"
    continue
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  puts "$clock: [llength $arrivals] sinks, [format %.1f $earliest] ps at $earliest_pin to [format %.1f $latest] ps at $latest_pin"
  figure beacon_cru_insertion_${clock}_${corner_tag}_ps $latest
  figure beacon_cru_skew_${clock}_${corner_tag}_ps $skew
  if {$latest > [dict get $insertion_limit_ps $clock]} {
    lappend misses "$clock insertion [format %.1f $latest] ps, limit [dict get $insertion_limit_ps $clock]"
  }
  if {$skew > $skew_limit_ps} {
    lappend misses "$clock skew [format %.1f $skew] ps, limit $skew_limit_ps"
  }
}

set divider_latest 0
foreach pin [get_pins u_divider.*/CLK] {
  set divider_latest [expr {max($divider_latest, [arrival_ps $pin])}]
}
figure beacon_cru_insertion_divider_${corner_tag}_ps $divider_latest

# CROSSING PAIRS
# Every register pair on a path between two of the clocks, found from the
# capture registers back through their fan-in.
foreach {launch capture} {clk_s clk_h  clk_h clk_q  clk_q clk_h  clk_h clk_s  clk_s clk_q  clk_q clk_s} {
  set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
    -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    continue
  }
  # Path ends go stale once arrivals are read, so their pins come first
  set ends {}
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    if {![get_property $endpoint is_port]} {
      lappend ends [list $endpoint [get_property $path endpoint_clock_pin]]
    }
  }
  set worst 0
  set worst_pair ""
  set pairs 0
  foreach end $ends {
    lassign $end endpoint capture_pin
    set capture_arrival [arrival_ps $capture_pin]
    set launch_insts {}
    foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
      if {[get_property $start is_port]} {
        continue
      }
      lappend launch_insts [get_full_name [get_cells -of_objects $start]]
    }
    foreach inst_name [lsort -unique $launch_insts] {
      foreach launch_pin [clock_pins_of [get_cells $inst_name] $launch] {
        incr pairs
        set difference [expr {abs([arrival_ps $launch_pin] - $capture_arrival)}]
        if {$difference > $worst} {
          set worst $difference
          set worst_pair "[get_full_name $launch_pin] to [get_full_name $capture_pin]"
        }
      }
    }
  }
  puts "$launch to $capture: $pairs register pairs, worst $worst_pair"
  figure beacon_cru_crossing_${launch}_${capture}_${corner_tag}_ps $worst
  if {$worst > $crossing_limit_ps} {
    lappend misses "$launch to $capture pair [format %.1f $worst] ps apart, limit $crossing_limit_ps: $worst_pair"
  }
}

foreach miss $misses {
  puts "MISS $miss"
}
if {[llength $misses]} {
  exit 1
}
