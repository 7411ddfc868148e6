# WINDOW PARITY ECO: GLOBAL ROUTE OF THE CHANGED NETS
# Starts from the netlist stage's database of the variant parity and writes
# the guides that an incremental global route gives the nets in
# 6_0_eco_nets.txt to 6_0_eco_guides.txt, one line a guide. The database is
# not written, so that the routing step reads every other net's guides
# exactly as the start database has them, whatever the global router does
# with them when it ends.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_netlist.odb 6_0_eco_netlist.sdc
set block [ord::get_db_block]

set nets {}
set f [open $::env(RESULTS_DIR)/6_0_eco_nets.txt r]
foreach name [split [string trim [read $f]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO global route: no net $name"
  }
  lappend nets $net
}
close $f
if {![llength $nets]} {
  error "ECO global route: no net to route"
}

# GLOBAL ROUTE
# The global router takes every net's route up from the database's guides,
# and only while each net of two pins or more has some. It routes again only
# a net whose pins change after -start_incremental. So a net without guides
# gets a stand-in guide at the die's origin, where no pin lies, each net to
# route lets go of one load pin before -start_incremental and joins it again
# after, and the router replaces the stand-ins with guides of its own.
set tech [[ord::get_db] getTech]
set stand_in_layer [$tech findLayer $::env(MIN_ROUTING_LAYER)]
set stand_ins 0
foreach net $nets {
  if {![llength [$net getGuides]]} {
    odb::dbGuide_create $net $stand_in_layer $stand_in_layer [odb::Rect] 0
    incr stand_ins
  }
}
set held {}
foreach net $nets {
  set load ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set load $iterm
      break
    }
  }
  if {$load eq ""} {
    error "ECO global route: [$net getName] has no load pin"
  }
  $load disconnect
  lappend held [list $load $net]
}
if {![grt::have_routes]} {
  error "ECO global route: the global router took no routes up from the database"
}
global_route -start_incremental
foreach entry $held {
  lassign $entry load net
  $load connect $net
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
foreach net $nets {
  set guides [$net getGuides]
  if {![llength $guides]} {
    error "ECO global route: [$net getName] has no guides after the global route"
  }
  foreach guide $guides {
    set box [$guide getBox]
    if {[$box xMin] == 0 && [$box yMin] == 0} {
      error "ECO global route: [$net getName] kept its stand-in guide"
    }
  }
}
utl::info FLW 885 "ECO global route: [llength $nets] nets routed globally, $stand_ins of them from a stand-in guide."

set f [open $::env(RESULTS_DIR)/6_0_eco_guides.txt w]
set count 0
foreach net $nets {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $f [list [$net getName] [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    incr count
  }
}
close $f
utl::info FLW 887 "ECO global route: $count guides of [llength $nets] nets written."
