# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 follow the rows, M5 and M6 carry the rails up, M7 to M9 form the
# mesh that integration feeds from M9. Signals use M7 beside its straps.
# M8 and M9 carry no signals and are as wide as the deck allows (2 um, with
# 1.2 um between long edges): with 20 feed points a rail, run r7 lost 78% of
# its cell drop in the M9 straps. Each M9 pair sits 10.8 um from the next,
# so that every feed point lands on the middle of a strap.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.2 -pitch 6.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.2 -pitch 10.8 -offset 5.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the deck's cut spacing on V6 and V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# The SRAM supply pins are M4 rails at a 1.536 um pitch. In run r7 the core
# straps alone fed them, one M5 pair across a 6 um macro, and 91% of the
# worst macro's drop lay in M4 to M6. Each macro gets its own M5 straps every
# 1.08 um, an M6 strap over each rail and M7 straps every 2.7 um, joined to
# the core mesh on M8. The M5 straps start 1 um in from the macro's edge, so
# the pins stay open from above.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo {2.0 2.0 2.0 2.0} -default
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.48 -pitch 1.536 -offset 0.72
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.48 -pitch 2.7 -offset 0.8
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid sram -layers {M7 M8}
