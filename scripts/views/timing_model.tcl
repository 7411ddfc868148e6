# The functional timing model at one corner, from the final database and
# sign-off's parasitics: write_timing_model for the cell and its pins, and
# the port timing that model_merge.py turns into its arcs.
source [file dirname [info script]]/corner_liberty.tcl
read_db $::env(VIEWS_DATABASE)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_MODEL_SDC)

# PORT TIMING
# write_timing_model leaves out the SDC's derates and takes only clocks that
# enter at a port, so every port of a divided clock would be missing. Each
# port is measured here from the clk_s pin as the model counts its arcs:
# setup is the data delay and the library setup less the capture clock's
# insertion, hold is the library hold and the insertion less the data delay,
# and clock-to-output runs from the launching clock's edge. No uncertainty
# is included.
proc ps {seconds} {
  return [format %.5f [expr {$seconds * 1e12}]]
}

set out [open $::env(VIEWS_PORT_TIMING) w]

foreach clock [all_clocks] {
  set pins [all_registers -clock $clock -clock_pins]
  set early {}
  set late {}
  foreach pin $pins {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  puts $out [join [list insertion [get_name $clock] [llength $pins] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]] \t]
}

set inputs [get_ports -filter "direction == input"]
foreach port $inputs {
  set name [get_full_name $port]
  set capture {}
  foreach end [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    if {[$end is_check] && [$end target_clk] ne "NULL"} {
      lappend capture [get_name [$end target_clk]]
    }
  }
  foreach clock [lsort -unique $capture] {
    set row [list input $name $clock]
    set found 0
    foreach side {max min} {
      foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $side]
        set value -
        if {[llength $ends] && [[lindex $ends 0] is_check]} {
          # Path ends go stale once an arrival is read, so they are read first
          set end [lindex $ends 0]
          set arrival [ps [$end data_arrival_time]]
          set insertion [ps [$end target_clk_delay]]
          set margin [ps [$end margin]]
          set start [get_property [sta::get_port_pin_error port $port] arrival_${side}_$edge]
          set data [expr {$arrival - $start}]
          if {$side eq "max"} {
            set value [format %.5f [expr {$data + $margin - $insertion}]]
          } else {
            set value [format %.5f [expr {$margin + $insertion - $data}]]
          }
          set found 1
        }
        lappend row $value
      }
    }
    if {$found} {
      puts $out [join $row \t]
    }
  }
}

# Clock-to-output at the SDC's load, late and early, from the launching
# clock's edge, with the output's driver: its input slew sets the load
# dependence of the model's tables. A load set after the first timing update
# is timed wrongly until the SPEF is read again, so no other load is tried.
# Where a reset's bound is the worst path to a port, the clocked paths are
# asked for by their clocks.
proc clocked_ends {to port args} {
  set ends [find_timing_paths $to $port {*}$args]
  if {[llength $ends] && [get_property [lindex $ends 0] startpoint_clock] in {"" NULL}} {
    set ends [find_timing_paths -from [all_clocks] $to $port {*}$args]
  }
  return $ends
}

set outputs [get_ports -filter "direction == output"]
foreach port $outputs {
  set ends [clocked_ends -to $port -path_delay max]
  if {[llength $ends] == 0} {
    continue
  }
  set end [lindex $ends 0]
  set clock [get_property $end startpoint_clock]
  if {$clock in {"" NULL}} {
    continue
  }
  set period [get_property $clock period]
  set clock [get_name $clock]
  # The path runs backwards from the port: the driver's output, then its input
  lassign [lrange [[$end path] pins] 1 2] driver driver_input
  set row [list output [get_full_name $port] $clock]
  foreach side {max min} {
    foreach edge {rise fall} {
      set ends [clocked_ends -${edge}_to $port -path_delay $side]
      if {[llength $ends] == 0} {
        error "no $side $edge path to [get_full_name $port]"
      }
      # The arrival counts from the launching edge, which for a slower
      # launching clock can be a later one
      lappend row [format %.5f [expr {fmod([ps [[lindex $ends 0] data_arrival_time]], $period)}]]
    }
  }
  set pin [sta::get_port_pin_error port $port]
  foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
    lappend row [format %.5f [get_property $pin $property]]
  }
  lappend row [get_property [get_cells -of_objects $driver] ref_name] \
    [get_property $driver_input lib_pin_name] [get_property $driver lib_pin_name]
  foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
    lappend row [format %.5f [get_property $driver_input $property]]
  }
  puts $out [join $row \t]
}
foreach lib $liberty_files {
  puts $out [join [list liberty $lib] \t]
}
close $out

# Queries after write_timing_model crash in Path::minMax, so it comes last
write_timing_model -library_name beacon_cru_func_$corner -cell_name $::env(DESIGN_NAME) $::env(VIEWS_RAW_MODEL)
puts "written $::env(VIEWS_PORT_TIMING) and $::env(VIEWS_RAW_MODEL)"
