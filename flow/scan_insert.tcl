set block [ord::get_db_block]
set scan_en_net [[$block findBTerm scan_en] getNet]

# CLOCK GATE TEST ENABLES
# Synthesis ties SE low on the gates that it infers. Every gate's SE joins
# scan_en, so that shift clocks every register.
set gates_joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net ne "NULL" && [$net getName] eq [$scan_en_net getName]} {
    continue
  }
  if {$net ne "NULL"} {
    $test_enable disconnect
  }
  $test_enable connect $scan_en_net
  incr gates_joined
}
utl::info FLW 810 "Joined $gates_joined clock gate test enables to scan_en."

# SCAN FLOPS
# DFFHQNxN becomes SDFHxN of the same Vt, under the same name. The divider
# and the reset synchronizers stay plain because they make the clocks and
# resets that test_mode bypasses.
set unscanned {u_divider.*}
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[string match $unscanned $name]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}.plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  incr swapped
}
utl::info FLW 811 "Swapped $swapped flip-flops for scan flip-flops."
