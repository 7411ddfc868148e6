# CLOCK GATES IN SHIFT
# The shift constraints hold the scan_en port at 1, and scan_en drives the
# SE pins of the clock gates as well as those of the scan flip-flops. The
# ICG views' clock arcs are conditioned on the gate's pins, and with SE held
# at 1 OpenSTA passes no rising edge through them, so every register behind
# a clock gate is left without a clock in the flow's shift session. Sign-off
# times those registers with views that carry no such conditions. In run
# r11 the shift hold repair read 'No paths found' to a holdover register's
# scan input, which sign-off then read at -14.9 ps (FF).
# The constant moves from the port to the SE pins of the scan flip-flops,
# where it selects the scan input as before; the gates' SE pins are left
# free, so that the gates pass the clock. Every register clock pin must then
# have an arrival, or the session stops.
proc hold_scan_enable_at_flops {} {
  set se_pins {}
  foreach cell [get_cells -filter "ref_name =~ SDFH*"] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "SE"} {
        lappend se_pins $pin
      }
    }
  }
  if {[llength $se_pins] == 0} {
    error "gate_case: no scan flip-flop SE pins found"
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $se_pins
  set unclocked 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin arrival_max_rise] eq "-INF"} {
      incr unclocked
    }
  }
  if {$unclocked} {
    error "gate_case: $unclocked register clock pins have no clock arrival"
  }
  utl::info FLW 836 "scan_en held at the SE pins of [llength $se_pins] scan flip-flops, clock gates free; every register clock pin has an arrival."
}
