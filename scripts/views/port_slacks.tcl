# Setup and hold slack of each listed port for rising and falling data, in a
# flat or a model context, in ps.
set ports [open $::env(VIEWS_PORTS)]
set out [open $::env(VIEWS_PORT_SLACKS) w]
foreach line [split [string trim [read $ports]] \n] {
  lassign [split $line \t] name direction clock
  set port [get_ports $name]
  set through [expr {$direction eq "input" ? "from" : "to"}]
  foreach side {max min} {
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_$through $port -path_delay $side]
      # A reset's bound can be the worst path to an output: take the clocked ones
      if {[llength $ends] && [get_property [lindex $ends 0] startpoint_clock] in {"" NULL}} {
        set ends [find_timing_paths -from [all_clocks] -${edge}_$through $port -path_delay $side]
      }
      set slack -
      if {[llength $ends]} {
        set slack [format %.4f [expr {[[lindex $ends 0] slack] * 1e12}]]
      }
      puts $out [join [list $name $direction $side $edge $slack] \t]
    }
  }
}
close $ports
close $out
puts "written $::env(VIEWS_PORT_SLACKS)"
