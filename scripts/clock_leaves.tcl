# Run through the flow's environment at the slow corner:
# make clock-leaves (BEACON_DB, BEACON_SPEF, BEACON_CLOCK, BEACON_SWAPS)

# LIBRARIES, DATABASE, CONSTRAINTS AND PARASITICS
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(BEACON_DB)
set ::clock_tree_built 1
source $::env(BEACON_FUNC_SDC)
read_spef $::env(BEACON_SPEF)
set block [ord::get_db_block]

# WHAT-IF SIZES
# Pairs of instance and master, changed in this session only. The parasitics
# stay those of the extracted wires.
foreach {name master} $::env(BEACON_SWAPS) {
  replace_cell $name $master
  puts "swap $name $master"
}

# The drivers from a sink's clock pin up to the clock's source
proc clock_path {pin} {
  set lines {}
  set current $pin
  while {1} {
    set driver ""
    foreach other [get_pins -of_objects [get_nets -of_objects $current]] {
      if {[get_property $other direction] eq "output"} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    lassign [[$::block findInst $name] getLocation] x y
    set loads [expr {[llength [get_pins -of_objects [get_nets -of_objects $driver]]] - 1}]
    lappend lines [format "  %-50s %-22s (%6.1f, %5.1f) out %6.1f ps, %d loads" $name [get_property $cell ref_name] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [get_property $driver arrival_max_rise] $loads]
    set current ""
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $input lib_pin_name] in {A CLK}} {
        set current $input
      }
    }
    if {$current eq ""} {
      break
    }
  }
  return [join $lines "\n"]
}

# LEAVES BY LATEST SINK
# Arrivals count from the SDC's time origin, with the clk_s pin's own
# arrival included.
set latest [dict create]
set count [dict create]
set sink [dict create]
foreach pin [all_registers -clock [get_clocks $::env(BEACON_CLOCK)] -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]] || [string match u_divider.* [get_full_name $cell]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set leaf [get_full_name [get_nets -of_objects $pin]]
  dict incr count $leaf
  if {![dict exists $latest $leaf] || $arrival > [dict get $latest $leaf]} {
    dict set latest $leaf $arrival
    dict set sink $leaf $pin
  }
}
set rows {}
dict for {leaf arrival} $latest {
  lappend rows [list $leaf $arrival [dict get $count $leaf]]
}
set rows [lsort -real -decreasing -index 1 $rows]
foreach row [lrange $rows 0 19] {
  puts [format "late  %-50s %7.1f ps, %d sinks" {*}$row]
}
foreach row [lrange [lreverse $rows] 0 7] {
  puts [format "early %-50s %7.1f ps, %d sinks" {*}$row]
}
foreach row [concat [lrange $rows 0 2] [lrange [lreverse $rows] 0 0]] {
  set pin [dict get $sink [lindex $row 0]]
  puts [format "path to %s, %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  puts [clock_path $pin]
}
