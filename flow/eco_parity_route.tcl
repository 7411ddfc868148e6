# WINDOW PARITY ECO: DETAILED ROUTE OF THE CHANGED NETS
# Starts from the netlist stage's database of the variant parity
# (6_0_eco_netlist.odb), whose nets in 6_0_eco_nets.txt have neither wires
# nor guides. They take the guides of the incremental global route
# (6_0_eco_guides.txt) and get wires from the detailed router, in a view of
# the layout made for the route and taken down after it (THE ROUTER'S
# VIEW), so that no other net's wires or pins change. The result is the fill
# stage's database of the variant, 6_1_fill.odb, for the flow's own final
# report and GDS.
#
# Why a view: the detailed router reads the wires of every routed net and
# models each region that it visits. Over the whole die of release 1.2 it
# peaked at 77.4% of the machine's memory, and in its first pass it stopped
# on pins of nets that the ECO had not touched (DRT-1231: no access point),
# a new pin in each try, although pin access had found an access point for
# every pin; a probe of the same database found every cell pin's stored and
# fresh access points equal. The router also rewrites nets near its
# markers, and each such net counts as rerouted. In the view the router does
# not apply the M2 and M3 corner spacing rule against the fixed shapes, so
# flow/eco_parity_check.tcl checks each try and its markers become
# keep-outs of the next (KEEP-OUTS below).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_netlist.odb 6_0_eco_netlist.sdc
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc net_list {path} {
  set f [open $path r]
  set names [lsearch -all -inline -not [split [string trim [read $f]] "\n"] {}]
  close $f
  return $names
}

set nets {}
set routing {}
foreach name [net_list $::env(RESULTS_DIR)/6_0_eco_nets.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO route: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    error "ECO route: $name still has wires"
  }
  lappend nets $net
  dict set routing $name 1
}
if {![llength $nets]} {
  error "ECO route: no net to route"
}
utl::info FLW 880 "ECO route: [llength $nets] nets to route."

# GUIDES
# Every other net's guides go with the net below; the nets to route get those
# of the incremental global route.
set f [open $::env(RESULTS_DIR)/6_0_eco_guides.txt r]
set guide_count 0
foreach line [split [string trim [read $f]] "\n"] {
  lassign $line name layer via_layer x0 y0 x1 y1 congested to_term jumper
  if {![dict exists $routing $name]} {
    error "ECO route: guide for $name, which is not a net to route"
  }
  set net [$block findNet $name]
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

# THE ROUTER'S VIEW
# The router sees the nets to route and, around them, the layout as it
# stands, but no other net that it could analyse or rewrite:
# - the windows: each net to route's box (guides and pins), widened by
#   BEACON_ECO_ROUTE_WINDOW_UM on each side;
# - every wire and via of another signal net that meets a window is copied
#   as a shape of one special net, eco_route_view_obstacles, which the
#   router keeps clear of as it does of the supply grid;
# - every other signal net's wire is detached from it, where the router
#   neither reads nor writes it, and its guides are put aside; the net lets
#   go of its cell pins and is marked special. A port keeps its net, since
#   the router's reading of ports stopped (signal 11) on ports that had let
#   go of theirs (run on release 1.2's database);
# - fill leaves, since the flow's own route ran before fill, and returns
#   with its names, places and supply pins' nets as they were;
# - supply nets, cells with their pins and obstructions, and macros stay.
# After the route each wire, pin, guide and fill cell returns, the
# obstacles' net is destroyed, and every net that the ECO does not route is
# compared with its state before the view: a difference stops the step.
set margin [expr {round($::env(BEACON_ECO_ROUTE_WINDOW_UM) * $dbu)}]
set windows {}
foreach net $nets {
  set boxes [lmap guide [$net getGuides] {$guide getBox}]
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  lappend windows [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
proc meets_window {x0 y0 x1 y1} {
  foreach window $::windows {
    lassign $window wx0 wy0 wx1 wy1
    if {$x0 <= $wx1 && $x1 >= $wx0 && $y0 <= $wy1 && $y1 >= $wy0} {
      return 1
    }
  }
  return 0
}
set area 0.0
foreach window $windows {
  lassign $window wx0 wy0 wx1 wy1
  set area [expr {$area + double($wx1 - $wx0) * ($wy1 - $wy0) / $dbu / $dbu}]
}
utl::info FLW 890 "ECO route: [llength $windows] windows, [format %.0f $area] um2 in all (overlaps counted twice)."

set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set pins [lmap iterm [$inst getITerms] {list [[$iterm getMTerm] getName] [$iterm getNet]}]
    lappend fill [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
      [$inst getSourceType] $pins]
    odb::dbInst_destroy $inst
  }
}

# A net's state as the comparison after the route reads it: wire opcodes and
# points, pins, guides and kind, kept as its length and CRC-32. Junction
# values and rectangles are left out (the decoder does not return a
# rectangle here).
proc net_state {net} {
  set state [net_record $net]
  return [list [string length $state] [zlib crc32 $state]]
}
proc net_record {net} {
  set state [list [$net isSpecial] [$net getSigType] [$net getWireType]]
  lappend state [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  lappend state [lsort [lmap bterm [$net getBTerms] {$bterm getName}]]
  lappend state [lsort [lmap guide [$net getGuides] {
    set box [$guide getBox]
    list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $odb::dbWireDecoder_POINT} {
        lappend state [list $op {*}[$decoder getPoint]]
      } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
        lappend state [list $op {*}[$decoder getPoint_ext]]
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
        lappend state [list $op [[$decoder getTechVia] getName]]
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        lappend state [list $op [[$decoder getVia] getName]]
      } elseif {$op == $odb::dbWireDecoder_PATH} {
        lappend state [list $op [[$decoder getLayer] getName] [$decoder getWireType]]
      } else {
        lappend state $op
      }
    }
  }
  return $state
}

# Patches: the wire path iterator gives each segment and via but not the
# router's patch rectangles (227,621 in release 1.2's routing), so they are
# read from the DEF that this session writes of the database. A RECT that
# the pattern does not read stops the step.
set def_file $::env(RESULTS_DIR)/6_0_eco_route_view.def
write_def $def_file
set patches {}
set rect_lines 0
set f [open $def_file r]
set in_nets 0
while {[gets $f line] >= 0} {
  if {!$in_nets} {
    set in_nets [string match "NETS *" $line]
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  if {[string first " RECT " $line] < 0} {
    continue
  }
  incr rect_lines
  if {![regexp {^\s*(?:\+ ROUTED|NEW) (\S+)(?: TAPER| TAPERRULE \S+)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line \
      -> layer x y dx0 dy0 dx1 dy1]} {
    error "ECO route: a patch that the step does not read: $line"
  }
  lappend patches [list $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
}
close $f
file delete $def_file
if {$rect_lines != [llength $patches]} {
  error "ECO route: $rect_lines patch lines, [llength $patches] read"
}

set obstacles [odb::dbNet_create $block eco_route_view_obstacles]
if {$obstacles eq "NULL"} {
  error "ECO route: the design already has a net eco_route_view_obstacles"
}
$obstacles setSpecial
set swire [odb::dbSWire_create $obstacles ROUTED]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
set shapes 0
set obstacle_nets 0
set hidden {}
set before {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routing [$net getName]] || $net eq $obstacles} {
    continue
  }
  dict set before [$net getName] [net_state $net]
  set wire [$net getWire]
  set met 0
  if {$wire ne "NULL"} {
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![meets_window [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          continue
        }
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
        set met 1
      }
    }
    $wire detach
  }
  incr obstacle_nets $met
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  $net clearGuides
  set iterms [$net getITerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  $net setSpecial
  lappend hidden [list $net $wire $guides $iterms]
}
set patch_shapes 0
foreach patch $patches {
  lassign $patch layer x0 y0 x1 y1
  if {[meets_window $x0 $y0 $x1 $y1]} {
    odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
    incr patch_shapes
  }
}
utl::info FLW 894 "ECO route: [llength $patches] patches in the routing, $patch_shapes of them copied as obstacles."

# KEEP-OUTS
# Each marker that the rule check after an earlier try found on a
# routed net (flow/eco_parity_check.tcl, 6_0_eco_keepouts.txt) becomes a
# shape of the obstacles' net over the marker's box, so that the router moves
# its wire off the corner that the rule names. A box without width or height
# gets 1 DBU on each side.
set keepouts 0
set keepout_file $::env(RESULTS_DIR)/6_0_eco_keepouts.txt
if {[file exists $keepout_file]} {
  set f [open $keepout_file r]
  foreach line [split [string trim [read $f]] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line type layer x0 y0 x1 y1
    if {$x0 == $x1} {
      incr x0 -1
      incr x1
    }
    if {$y0 == $y1} {
      incr y0 -1
      incr y1
    }
    odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
    incr keepouts
  }
  close $f
}
utl::info FLW 896 "ECO route: $keepouts keep-outs from earlier tries' rule checks."
utl::info FLW 886 "ECO route: $shapes shapes of $obstacle_nets nets copied as obstacles; [llength $hidden] nets and [llength $fill] fill cells out of the view."

# DETAILED ROUTE
set_propagated_clock [all_clocks]
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} err]

# TAKING THE VIEW DOWN
odb::dbNet_destroy $obstacles
foreach entry $hidden {
  lassign $entry net wire guides iterms
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    error "ECO route: the router gave [$net getName] a wire while it was out of view"
  }
  if {$wire ne "NULL"} {
    $wire attach $net
  }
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
foreach entry $fill {
  lassign $entry name master location orient status source pins
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  $inst setSourceType $source
  foreach pin $pins {
    lassign $pin mterm net
    if {$net ne "NULL"} {
      [$inst findITerm $mterm] connect $net
    }
  }
}
if {$failed} {
  error "ECO route: $err"
}

set changed {}
foreach net [$block getNets] {
  if {[dict exists $before [$net getName]] && [net_state $net] ne [dict get $before [$net getName]]} {
    lappend changed [$net getName]
  }
}
set gone 0
dict for {name state} $before {
  if {[$block findNet $name] eq "NULL"} {
    incr gone
  }
}
if {[llength $changed] || $gone} {
  error "ECO route: [llength $changed] nets that the ECO does not route changed and $gone are gone: [join [lrange $changed 0 9] {, }]"
}
utl::info FLW 893 "ECO route: all [dict size $before] other nets as they were before the route."

set f [open $drc_report r]
set violations [regexp -all -line {^violation type:} [read $f]]
close $f
if {$violations > 0} {
  write_db $::env(RESULTS_DIR)/6_0_eco_route_failed.odb
  error "ECO route left $violations violations ($drc_report); its database is 6_0_eco_route_failed.odb"
}
set unrouted {}
foreach net $nets {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  write_db $::env(RESULTS_DIR)/6_0_eco_route_failed.odb
  error "ECO route: [llength $unrouted] nets without wires: [join $unrouted {, }]"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
check_placement -verbose
utl::info FLW 884 "ECO route: [llength $fill] fill cells back in place."

write_db $::env(RESULTS_DIR)/6_1_fill.odb
