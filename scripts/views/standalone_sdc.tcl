# Reads a mode's SDC as sign-off does, then writes it again with every port
# budget's clock and reference pin as this corner resolved them, and records
# the slack of every endpoint for the comparison.
source [file dirname [info script]]/load_netlist.tcl
source [file dirname [info script]]/endpoint_slacks.tcl

set mode_sdc $::env(VIEWS_MODE_SDC)
set ::clock_tree_built 1
source $mode_sdc

# CLOCKS OF THE PORT BUDGETS
# at_mean_arrival names one register per clock at this corner. A clock with
# two different registers means the SDC asked at two different moments,
# which one standalone file can't repeat.
set reference {}
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock pin
  if {[dict exists $reference $clock] && [dict get $reference $clock] ne $pin} {
    error "$clock is referred to two registers: [dict get $reference $clock] and $pin"
  }
  dict set reference $clock $pin
}

write_endpoint_slacks $::env(VIEWS_SLACKS)

# REWRITE
# Comments and blank lines are kept as they stand, so that each exception
# keeps its reason. An if is decided as in this session and only its body
# is kept.
proc rewrite {text variables_name} {
  upvar $variables_name variables
  set out {}
  set command ""
  foreach line [split $text \n] {
    append command $line
    if {![info complete $command] || [string index $line end] eq "\\"} {
      append command \n
      continue
    }
    set trimmed [string trim $command]
    set command ""
    if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
      lappend out $line
      continue
    }
    if {[regexp {^source\s+/opt/signoff/sdc\.tcl$} $trimmed]} {
      continue
    }
    if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $trimmed -> name clock]} {
      if {![dict exists $::reference $clock]} {
        error "no reference register was chosen for $clock"
      }
      dict set variables $name "-clock $clock -reference_pin \[get_pins {[dict get $::reference $clock]}\]"
      continue
    }
    if {[regexp {^if\s} $trimmed]} {
      if {[llength $trimmed] != 3} {
        error "only a plain if without else can be resolved: $trimmed"
      }
      lassign $trimmed - condition body
      if {[uplevel #0 [list expr $condition]]} {
        set lines [split [string trim $body \n] \n]
        set indent [string length [lindex [regexp -inline {^\s*} [lindex $lines 0]] 0]]
        set body [join [lmap body_line $lines { string range $body_line $indent end }] \n]
        lappend out {*}[rewrite $body variables]
      }
      continue
    }
    foreach {name words} $variables {
      set trimmed [string map [list "{*}\$$name" $words] $trimmed]
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}|::|^source\s|\[info\s} $trimmed]} {
      error "can't resolve: $trimmed"
    }
    lappend out $trimmed
  }
  return $out
}

set in [open $mode_sdc]
set text [read $in]
close $in
set variables {}
set lines [rewrite $text variables]

set out [open $::env(VIEWS_SDC_OUT) w]
puts $out "# Written by scripts/views/standalone_sdc.tcl from [file tail [file dirname $mode_sdc]]/[file tail $mode_sdc] at $corner, on the routed design"
puts $out "# with sign-off's parasitics. Units: ps and fF."
puts $out [join $lines \n]
close $out

# For the timing model: the same, without the drive at the inputs
if {[info exists ::env(VIEWS_MODEL_SDC_OUT)] && $::env(VIEWS_MODEL_SDC_OUT) ne ""} {
  set out [open $::env(VIEWS_MODEL_SDC_OUT) w]
  puts $out "# Written by scripts/views/standalone_sdc.tcl from [file tail [file dirname $mode_sdc]]/[file tail $mode_sdc] at $corner, for the timing model:"
  puts $out "# set_driving_cell left out, since write_timing_model would count it into every arc. Units: ps and fF."
  puts $out [join [lsearch -all -inline -not -regexp $lines {^set_driving_cell\s}] \n]
  close $out
}
puts "written $::env(VIEWS_SDC_OUT)"
