# WINDOW PARITY ECO: THE ROUTER'S OWN RULE CHECK AROUND THE ROUTED NETS
# Reads the routing step's result (6_1_fill.odb), where every net is as in
# the layout again, and runs the detailed router's rule check
# (drt::check_drc) over the box of each routed net's guides, widened by
# 1 um (overlapping boxes merged). Writes each marker that names a routed net
# to 6_0_eco_markers.txt, one a line (type, layer, box in DBU, nets), and
# stops if there is any.
#
# Why: in the router's view the other nets' wires are shapes of a special
# net, and the router does not apply the corner spacing rule of M2 and M3
# (LEF58_CORNERSPACING, 20 nm) between its wires and such shapes. On try 10
# this check, run by hand over the ECO's area, found 5 corner spacing markers
# between routed nets and their neighbours, the five that sign-off's routing
# check reported.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set routed {}
set f [open $::env(RESULTS_DIR)/6_0_eco_nets.txt r]
foreach name [split [string trim [read $f]] "\n"] {
  if {$name ne ""} {
    dict set routed $name 1
  }
}
close $f

set margin $dbu
set boxes {}
dict for {name -} $routed {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![llength [$net getGuides]]} {
    error "ECO check: $name has no guides"
  }
  set guides [lmap guide [$net getGuides] {$guide getBox}]
  lappend boxes [list \
    [expr {[tcl::mathfunc::min {*}[lmap box $guides {$box xMin}]] - $margin}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $guides {$box yMin}]] - $margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $guides {$box xMax}]] + $margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $guides {$box yMax}]] + $margin}]]
}
# merge overlapping boxes until none overlap
set merged 1
while {$merged} {
  set merged 0
  set out {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set joined 0
    for {set i 0} {$i < [llength $out]} {incr i} {
      lassign [lindex $out $i] a0 b0 a1 b1
      if {$x0 <= $a1 && $x1 >= $a0 && $y0 <= $b1 && $y1 >= $b0} {
        lset out $i [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
        set joined 1
        set merged 1
        break
      }
    }
    if {!$joined} {
      lappend out $box
    }
  }
  set boxes $out
}

set markers {}
set all 0
set index 0
foreach box $boxes {
  set report $::env(REPORTS_DIR)/eco_check_$index.rpt
  drt::check_drc -box $box -output_file $report
  set f [open $report r]
  set text [read $f]
  close $f
  set entries [regexp -all -inline -line {^violation type: .*$} $text]
  set parsed [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text]
  if {[llength $parsed] / 8 != [llength $entries]} {
    error "ECO check: $report has [llength $entries] markers, [expr {[llength $parsed] / 8}] read"
  }
  incr all [llength $entries]
  foreach {- type sources x0 y0 x1 y1 layer} $parsed {
    set nets {}
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name]} {
        lappend nets $name
      }
    }
    set ours [lmap name $nets {expr {[dict exists $routed $name] ? $name : [continue]}}]
    if {[llength $ours]} {
      lappend markers [list [string map {" " _} $type] $layer \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] $nets]
    }
  }
  incr index
}
set f [open $::env(RESULTS_DIR)/6_0_eco_markers.txt w]
foreach marker $markers {
  puts $f $marker
}
close $f
utl::info FLW 895 "ECO check: [llength $boxes] boxes, $all markers, [llength $markers] of them on the routed nets."
if {[llength $markers]} {
  error "ECO check: [llength $markers] markers on the routed nets (6_0_eco_markers.txt)"
}
