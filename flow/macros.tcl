# Macro columns from east to west along the data flow. Every macro sits flush
# with the north or south core edge. R0 puts the pins on the west edge,
# facing the logic that follows in the data flow, and MY faces them east.
# Each column is the macro's west edge as a fraction of the core width.

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set track_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]

proc macros_of {master {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort $found]
}

# OVERLAP BUFFER, HOP 0 NORTH AND HOP 1 SOUTH
set overlap [macros_of fakeregfile_128x64 *overlap*]

# FFT DELAY LINES, STAGES 1 TO 3
set fft_128 {}
foreach name [macros_of fakeregfile_128x64] {
  if {$name ni $overlap} {
    lappend fft_128 $name
  }
}
set fft_64 [macros_of fakeregfile_64x64]
set fft_32 [macros_of fakeregfile_32x46]

# PILOT TABLE AND TRACKER HISTORY
set pilot_table [macros_of fakeram7_64x28]
set history [macros_of fakeram_256x64]

# The history macros face east to the tracker, with the configuration link
# between them and the west edge.
set plan [list \
  [lindex $overlap 0]     0.830 north R0 \
  [lindex $overlap 1]     0.830 south R0 \
  [lindex $fft_128 0]     0.730 north R0 \
  [lindex $fft_64 0]      0.660 south R0 \
  [lindex $fft_32 0]      0.600 north R0 \
  [lindex $pilot_table 0] 0.470 south R0 \
  [lindex $history 0]     0.045 north MY \
  [lindex $history 1]     0.045 south MY]

set placed 0
foreach {name column edge orient} $plan {
  if {$name eq ""} {
    continue
  }
  set x [expr {round(($core_west + $column * $core_width) / 0.054) * 0.054}]
  set master [[$block findInst $name] getMaster]
  set height [expr {[$master getHeight] / double($dbu)}]
  # place_macro puts the M4 pins on tracks, so a north macro starts on a
  # track below the edge and is never lifted past it
  if {$edge eq "north"} {
    set y [expr {floor(($core_north - $height) / $track_pitch) * $track_pitch}]
  } else {
    set y $core_south
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  [$block findInst $name] setPlacementStatus FIRM
  incr placed
}

set total [llength [find_macros]]
if {$placed != $total} {
  utl::error FLW 801 "Placed $placed of $total macros: a macro has no place in the plan."
}
utl::info FLW 802 "Placed $placed macros by plan."
