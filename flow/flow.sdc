# Functional constraints with scan_en left free, so that repair also sees
# the shift paths. test_mode stays at 0, so the tree is built for the
# functional clocks.
set ::flow_scan_en_free 1
source $::env(BEACON_FUNC_SDC)

# scan_en has no budget in the functional mode. It is a static pin whose
# paths are timed in the sign-off shift mode.
set_false_path -from [get_ports scan_en]
