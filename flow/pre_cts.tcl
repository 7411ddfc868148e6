# Clock wires are estimated on M5, where the tree's trunks run. The stock
# estimate of 51 ohm/um overstates insertion by about a third.
set_wire_rc -clock -layer M5
