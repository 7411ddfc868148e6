# Repair after global route aims 20% under the Liberty slew limit, where the
# stages before it aim 10% under (SLEW_MARGIN in flow/config.mk).
#
# Global-route parasitics read the wires' capacitance as sign-off's
# extraction does but not their resistance. In run r12 the placement repair
# net net8952 (BUFx6f, 67 loads over 45 x 11 um) read 25.5 fF of wire and
# 284.3 ps of slew at SS on global route's estimate, below the 288 ps that a
# 10% margin repairs, and 25.1 fF and 339.5 ps with sign-off's extraction of
# the routed layout, against the 320 ps limit: 1.194 times the estimate.
# A net is safe only when it is repaired below 320 / 1.194 = 268 ps on the
# estimate, a margin of at least 16.2%; 20% leaves room for nets whose
# resistance is read lower still. On r12's tree, 222 pins stood above 256 ps
# on the estimate before repair, against 67 above 288.
set ::env(SLEW_MARGIN) 20
