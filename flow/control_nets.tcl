# TEST MODE BUFFER TREE
# test_mode is held by case analysis in the flow, so neither buffer_ports nor
# repair_design touches its net, and the port alone drove 15 loads spread
# over 280 um (0.43 ns of slew at SS in run r7). The port gets a buffer of
# its own and a line of repeaters, and each group of loads within 40 um gets
# a buffer beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set group_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set group_span [expr {40 * $dbu}]

foreach port_name {test_mode} {
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $x $y $iterm]
  }
  set loads [lsort -integer -index 0 $loads]

  set groups {}
  set group {}
  foreach load $loads {
    if {[llength $group] && [lindex $load 0] - [lindex $group 0 0] > $group_span} {
      lappend groups $group
      set group {}
    }
    lappend group $load
  }
  if {[llength $group]} {
    lappend groups $group
  }

  # Repeaters every 50 um on the line from the port to the furthest group
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set start_x [expr {max([$pin_box xMin], [[$block getCoreArea] xMin])}]
  set start_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set centres {}
  foreach group $groups {
    set x 0
    set y 0
    foreach load $group {
      incr x [lindex $load 0]
      incr y [lindex $load 1]
    }
    lappend centres [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
  }
  lassign [lindex $centres end] end_x end_y
  set step [expr {50 * $dbu}]
  set stops [expr {max(0, int(ceil(double($end_x - $start_x) / $step)) - 1)}]

  set driven [odb::dbNet_create $block "${port_name}_trunk_0"]
  set buffer [odb::dbInst_create $block $port_buffer "ctlbuf_${port_name}_port"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $driven
  $buffer setLocation $start_x $start_y
  $buffer setPlacementStatus PLACED
  set trunks [list [list $start_x $driven]]
  for {set stop 1} {$stop <= $stops} {incr stop} {
    set fraction [expr {double($stop) / ($stops + 1)}]
    set x [expr {int($start_x + $fraction * ($end_x - $start_x))}]
    set y [expr {int($start_y + $fraction * ($end_y - $start_y))}]
    set net [odb::dbNet_create $block "${port_name}_trunk_$stop"]
    set buffer [odb::dbInst_create $block $port_buffer "ctlbuf_${port_name}_trunk_$stop"]
    [$buffer findITerm A] connect $driven
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set driven $net
    lappend trunks [list $x $net]
  }

  set index 0
  foreach group $groups centre $centres {
    set feed [lindex $trunks 0 1]
    foreach trunk $trunks {
      if {[lindex $trunk 0] <= [lindex $centre 0]} {
        set feed [lindex $trunk 1]
      }
    }
    set net [odb::dbNet_create $block "${port_name}_group_$index"]
    set buffer [odb::dbInst_create $block $group_buffer "ctlbuf_${port_name}_$index"]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation {*}$centre
    $buffer setPlacementStatus PLACED
    incr index
  }
  utl::info FLW 830 "$port_name: port buffer, $stops repeaters and $index group buffers for [llength $loads] loads."
}
