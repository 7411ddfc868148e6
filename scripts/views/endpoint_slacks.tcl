# Worst setup and hold slack of every timing endpoint, in ps, one line each.
# An endpoint without a constraint on a side gets "-" there.
proc write_endpoint_slacks {path} {
  set out [open $path w]
  puts $out "endpoint\tsetup_ps\thold_ps"
  set timed 0
  foreach end [sta::endpoints] {
    if {[catch {get_full_name $end} name]} {
      set end [$end pin]
      set name [get_full_name $end]
    }
    set row [list $name]
    set constrained 0
    foreach side {max min} {
      set slack [get_property $end slack_$side]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        lappend row -
      } else {
        lappend row [format %.4f $slack]
        set constrained 1
      }
    }
    incr timed $constrained
    puts $out [join $row \t]
  }
  close $out
  puts "endpoints [llength [sta::endpoints]], timed $timed, written to $path"
}
