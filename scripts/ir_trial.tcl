# Static drop of a candidate grid on a placed database, with sign-off's
# resistances, feed points and instance powers: the set ::so:: lines of
# sign-off's ir/NET.tcl from an earlier run.
#   openroad -exit -no_init scripts/ir_trial.tcl  (BEACON_IR_SETUP, BEACON_DB,
#   BEACON_PDN, BEACON_IR_STEM in the environment)
foreach name {BEACON_IR_SETUP BEACON_DB BEACON_PDN BEACON_IR_STEM} {
  if {![info exists ::env($name)]} {
    puts "Error: $name not set"
    exit 1
  }
}
namespace eval ::so {}
set setup [open $::env(BEACON_IR_SETUP)]
while {[gets $setup line] >= 0} {
  if {[string match "set ::so::*" $line]} {
    eval $line
  }
}
close $setup
foreach name {net volts watts ohms sources} {
  if {![info exists ::so::$name]} {
    puts "Error: ::so::$name missing in $::env(BEACON_IR_SETUP)"
    exit 1
  }
}

read_db $::env(BEACON_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# OLD GRID
foreach name {VDD VSS} {
  set supply [$block findNet $name]
  foreach wire [$supply getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach port [$supply getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# CANDIDATE GRID
source $::env(BEACON_PDN)
pdngen
set grid_time [clock seconds]

# ANALYSIS AS SIGN-OFF RUNS IT
set net [$block findNet $::so::net]
dict for {layer ohms} $::so::ohms {
  [$tech findLayer $layer] setResistance $ohms
}
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $::so::volts
  }
  if {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}
set powered 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $::so::watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $::so::watts $name]
    incr powered
  }
}
puts "Powered instances: $powered of [expr {[llength $::so::watts] / 2}]"
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net trial_source]
}
set pin [odb::dbBPin_create $port]
foreach source $::so::sources {
  odb::dbBox_create $pin [$tech findLayer [lindex $source 0]] {*}[lindex $source 1]
}
$pin setPlacementStatus FIRM
analyze_power_grid -net $::so::net -voltage_file $::env(BEACON_IR_STEM).voltage.csv
if {[info exists ::env(BEACON_IR_SPICE)]} {
  write_pg_spice -net $::so::net $::env(BEACON_IR_STEM).sp
}
