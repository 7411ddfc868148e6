# WINDOW PARITY ECO: ROUTING STEP
# Starts from the netlist stage's database of the variant parity
# (6_0_eco_netlist.odb), whose nets in 6_0_eco_nets.txt have neither wires
# nor guides. They take the guides of the incremental global route
# (6_0_eco_guides.txt) and get wires from the detailed router; every other
# net keeps its wires unless the router has to move one. The result is the
# fill stage's database of the variant, for the stock final report and GDS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_netlist.odb 6_0_eco_netlist.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_list {path} {
  set f [open $path r]
  set names [lsearch -all -inline -not [split [string trim [read $f]] "\n"] {}]
  close $f
  return $names
}

# NETS TO ROUTE
set nets {}
foreach name [net_list $::env(RESULTS_DIR)/6_0_eco_nets.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO route: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    error "ECO route: $name still has wires"
  }
  lappend nets $net
}
if {![llength $nets]} {
  error "ECO route: no net to route"
}
utl::info FLW 880 "ECO route: [llength $nets] nets to route."

# FILL
# The base layout was routed before its fill went in, and the router builds
# a shape model of every cell in each region that it visits. The fill is
# taken out for the route and put back under its own names in its own
# places afterwards.
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}
utl::info FLW 881 "ECO route: [llength $fill] fill cells taken out for the route."

# GUIDES
# The global route of these nets ran in a session of its own
# (flow/eco_parity_grt.tcl); here only the nets to route get the guides that
# it gave them, and every other net keeps the database's own.
set tech [[ord::get_db] getTech]
set f [open $::env(RESULTS_DIR)/6_0_eco_guides.txt r]
set guide_count 0
foreach line [split [string trim [read $f]] "\n"] {
  lassign $line name layer via_layer x0 y0 x1 y1 congested to_term jumper
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO route: guide for an unknown net $name"
  }
  if {[lsearch -exact $nets $net] < 0} {
    error "ECO route: guide for $name, which is not a net to route"
  }
  set box [odb::Rect]
  $box init $x0 $y0 $x1 $y1
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box $congested]
  $guide setIsConnectedToTerm $to_term
  $guide setIsJumper $jumper
  incr guide_count
}
close $f
foreach net $nets {
  if {![llength [$net getGuides]]} {
    error "ECO route: [$net getName] has no guides"
  }
}
utl::info FLW 888 "ECO route: $guide_count guides of [llength $nets] nets read."

# DETAILED ROUTE
# DRT-1231 (a pin without an access point) can name an untouched pin: on r11
# and r12 a flip-flop's SE pin 140 to 200 um from the edits. The stage then
# stops, and make runs it again with its log as ECO_CLEAR_FROM_LOG, which
# destroys the wires on each named cell first. A second detailed_route in one
# session keeps the first one's partial routing and markers (r12: 232
# markers that 60 passes never visited), so the route is never retried here.
proc pins_without_access {log} {
  set pins {}
  set f [open $log r]
  foreach line [split [read $f] "\n"] {
    if {[regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins $pin
    }
    if {[regexp {\[INFO FLW-0882\] .* destroyed, for (\S+)\.$} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $f
  return [lsort -unique $pins]
}
set cleared {}
set clear_log $::env(RESULTS_DIR)/eco_clear_from.log
if {[file exists $clear_log]} {
  set cleared [pins_without_access $clear_log]
}
foreach pin $cleared {
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL"} {
    error "ECO route: no cell for pin $pin"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      utl::info FLW 882 "ECO route: wires of [$net getName] destroyed, for $pin."
    }
  }
}
utl::info FLW 883 "ECO route: [llength $cleared] pins cleared from an earlier route's log."

# THE ROUTER'S VIEW
# The router models every shape of each region that it visits and keeps a
# quarter of the die's models at once: the base layout's route peaked at
# 78.0% of the machine's memory (run r16). Only the regions of the nets to
# route can change here. A net whose guides and pins all lie further than
# BEACON_ECO_ROUTE_WINDOW_UM from every guide of a net to route is marked
# special for the route, so that the router reads neither its wires nor
# routes it, and is marked back afterwards; its wires stay as they are in
# the database. Empty leaves every net in the router's view.
#
# On release 1.2's database a first version, which left the hidden nets'
# guides in place, stopped on them (DRT-0218: guide not connected to the
# design). The whole-die route peaked at 77.4% of the machine's memory, the
# route with a 10 um window at 55.8 to 61.8%. But the router removes the
# wires of every special net when it writes its result back: after a clean
# route with the window, 102,200 hidden nets had no wires, and the check
# below stopped the stage. The window is therefore off by default.
set hidden {}
if {$::env(BEACON_ECO_ROUTE_WINDOW_UM) ne ""} {
  set margin [expr {round($::env(BEACON_ECO_ROUTE_WINDOW_UM) * $dbu)}]
  # a net's extent: the box around its guides and pins
  proc extent {net} {
    set boxes [lmap guide [$net getGuides] {$guide getBox}]
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
    if {![llength $boxes]} {
      return {}
    }
    set x0 [lmap box $boxes {$box xMin}]
    set y0 [lmap box $boxes {$box yMin}]
    set x1 [lmap box $boxes {$box xMax}]
    set y1 [lmap box $boxes {$box yMax}]
    return [list [tcl::mathfunc::min {*}$x0] [tcl::mathfunc::min {*}$y0] \
      [tcl::mathfunc::max {*}$x1] [tcl::mathfunc::max {*}$y1]]
  }
  set windows {}
  foreach net $nets {
    lassign [extent $net] x0 y0 x1 y1
    lappend windows [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
  set routed {}
  foreach net $nets {
    dict set routed [$net getName] 1
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
      continue
    }
    set box [extent $net]
    if {![llength $box]} {
      continue
    }
    lassign $box x0 y0 x1 y1
    set near 0
    foreach window $windows {
      lassign $window wx0 wy0 wx1 wy1
      if {$x0 <= $wx1 && $x1 >= $wx0 && $y0 <= $wy1 && $y1 >= $wy0} {
        set near 1
        break
      }
    }
    # A port's net stays in view: the router's reading of ports above the
    # top layer stopped (signal 11) on ports that had let go of their net.
    if {!$near && ![llength [$net getBTerms]]} {
      # The router reads every net's guides and stops (DRT-0218) on those of
      # a special net, so they are kept aside and put back after the route.
      set guides {}
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
      }
      # The router writes an access point back for each pin of a special
      # net's cells and crashed there (signal 11 in
      # io::Writer::updateDbAccessPoints) after a clean route, so the net
      # lets go of its pins for the route too.
      set iterms [$net getITerms]
      foreach iterm $iterms {
        $iterm disconnect
      }
      $net clearGuides
      $net setSpecial
      lappend hidden [list $net $guides $iterms]
    }
  }
}
set hidden_record [lmap entry $hidden {[lindex $entry 0] getName}]
utl::info FLW 886 "ECO route: [llength $hidden] nets out of the router's view."
proc show_hidden_nets {} {
  foreach entry $::hidden {
    lassign $entry net guides iterms
    $net clearSpecial
    foreach iterm $iterms {
      $iterm connect $net
    }
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested to_term jumper
      set box [odb::Rect]
      $box init $x0 $y0 $x1 $y1
      set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $restored setIsConnectedToTerm $to_term
      $restored setIsJumper $jumper
    }
  }
  set ::hidden {}
}

# NETS HELD
# On release 1.2's database the router stopped on pins of nets that the ECO
# had not touched (DRT-1231): a flip-flop's SE pin in the output unit, an SI
# pin in the tracker, a D pin in the FFT, one in each try, 10 to 40 minutes
# in. With BEACON_ECO_ROUTE_HOLD = 1 every routed net in view that the ECO
# does not route is held FIXED for the route and gets its own wire type back
# afterwards. Tried once with the 10 um window: the router gave the same
# counts of violations after passes 0 and 1 and stopped on the same SI pin,
# so holding does not keep it off those pins; the default is 0.
set held_nets {}
if {$::env(BEACON_ECO_ROUTE_HOLD) eq "1"} {
  set routing {}
  foreach net $nets {
    dict set routing [$net getName] 1
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routing [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    lappend held_nets [list $net [$net getWireType]]
    $net setWireType FIXED
  }
}
utl::info FLW 889 "ECO route: [llength $held_nets] routed nets held fixed."
proc release_held_nets {} {
  foreach entry $::held_nets {
    lassign $entry net type
    $net setWireType $type
  }
  set ::held_nets {}
}

set_propagated_clock [all_clocks]
set log $::env(LOG_DIR)/6_0_eco_route.log
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} err]
show_hidden_nets
release_held_nets
if {$failed} {
  if {![string match *DRT-1231* $err]} {
    error "ECO route: $err"
  }
  set named {}
  foreach pin [pins_without_access $log] {
    if {[lsearch -exact $cleared $pin] < 0} {
      lappend named $pin
    }
  }
  if {![llength $named]} {
    error "ECO route stopped with DRT-1231 and no pin that was not already cleared"
  }
  error "ECO route stopped with DRT-1231 on [join $named {, }]. Run the stage again with ECO_CLEAR_FROM_LOG=$log"
}

set f [open $drc_report r]
set violations [regexp -all -line {^violation type:} [read $f]]
close $f
if {$violations > 0} {
  write_db $::env(RESULTS_DIR)/6_0_eco_route_failed.odb
  error "ECO route left $violations violations ($drc_report); its database is 6_0_eco_route_failed.odb"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
# Nets of two pins or more without wires, by kind, to the report and log
set kinds {}
foreach net $nets {
  dict set kinds [$net getName] "rerouted"
}
foreach entry $hidden_record {
  dict set kinds $entry "out of view"
}
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 1 || [$net getWire] ne "NULL"} {
    continue
  }
  set kind [expr {[dict exists $kinds [$net getName]] ? [dict get $kinds [$net getName]] : "other"}]
  lappend unrouted [list [$net getName] $kind]
}
set f [open $::env(REPORTS_DIR)/eco_unrouted.rpt w]
foreach entry $unrouted {
  puts $f [join $entry " "]
}
close $f
if {[llength $unrouted]} {
  set counts {}
  foreach entry $unrouted {
    dict incr counts [lindex $entry 1]
  }
  write_db $::env(RESULTS_DIR)/6_0_eco_route_failed.odb
  error "ECO route: [llength $unrouted] nets without wires ($counts, eco_unrouted.rpt); its database is 6_0_eco_route_failed.odb"
}

# FILL BACK
# Each fill cell returns where it was. One that would now overlap a cell
# stops the stage, since the router moves no cell.
foreach entry $fill {
  lassign $entry name master location orient status
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
}
global_connect
check_placement -verbose
utl::info FLW 884 "ECO route: [llength $fill] fill cells back in place."

write_db $::env(RESULTS_DIR)/6_1_fill.odb
