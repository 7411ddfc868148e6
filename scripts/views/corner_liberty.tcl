# LIBERTY OF ONE CORNER
# VIEWS_CORNER is SS or FF and picks the flow's slow or fast list, which also
# holds the typical-only SRAM views. Where sign-off keeps its own copy of a
# view, that copy is read: its clock gates' arcs have no when condition, so a
# gate whose SE is held at 1 in shift still passes the clock, as sign-off
# times it.
set corner $::env(VIEWS_CORNER)
set role [dict get {SS SLOW FF FAST} $corner]
set replaced 0
set liberty_files {}
foreach lib $::env(${role}_LIB_FILES) {
  set copy $::env(VIEWS_SIGNOFF_DIR)/liberty$lib
  if {[file exists $copy]} {
    set lib $copy
    incr replaced
  }
  read_liberty $lib
  lappend liberty_files $lib
}
puts "[llength $::env(${role}_LIB_FILES)] Liberty views at $corner, $replaced of them sign-off's copies"
