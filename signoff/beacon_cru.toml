include = "signoff/beacon_cru.limits.toml"
design = "design.json"
patience = 4

# The flow variant: base, or eco after the hold ECO (-D variant=eco)
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/beacon_cru/base/1_2_yosys.v"
odb = "build/flow/results/asap7/beacon_cru/$variant/6_final.odb"
gds = "build/flow/results/asap7/beacon_cru/$variant/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv", "sim/regfile_model.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv", "sim/regfile_model.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv", "sim/regfile_model.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv", "sim/ram_model.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv", "sim/ram_model.sv"]

# TIMING BEYOND THE LOCKED LIMITS
# clk_s still runs the divider in shift, at its functional period
[[timing.clock]]
name = "clk_s"
modes = ["shift"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.0245]

# A clk_s neighbour gets about half a period for the divider phase
[[timing.port]]
name = "phase_*"
modes = ["func"]
output_ns = [0.0, 0.40]

# Scan ports in functional mode act as a slow clk_q neighbour
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]

# The tester gets 3 ns of the 10 ns shift cycle each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# POWER
# Integration feeds each rail through points on the M9 straps, 43.2 um apart
# (every fourth strap of the rail) in two rows at a quarter and three
# quarters of the height, as the specification's IR drop budget states.
[power]
sources.VDD = [
  ["M9", 9.28, 24.16], ["M9", 52.48, 24.16], ["M9", 95.68, 24.16], ["M9", 138.88, 24.16],
  ["M9", 182.08, 24.16], ["M9", 225.28, 24.16], ["M9", 268.48, 24.16], ["M9", 311.68, 24.16],
  ["M9", 354.88, 24.16], ["M9", 398.08, 24.16], ["M9", 9.28, 72.48], ["M9", 52.48, 72.48],
  ["M9", 95.68, 72.48], ["M9", 138.88, 72.48], ["M9", 182.08, 72.48], ["M9", 225.28, 72.48],
  ["M9", 268.48, 72.48], ["M9", 311.68, 72.48], ["M9", 354.88, 72.48], ["M9", 398.08, 72.48],
]
sources.VSS = [
  ["M9", 27.68, 24.16], ["M9", 70.88, 24.16], ["M9", 114.08, 24.16], ["M9", 157.28, 24.16],
  ["M9", 200.48, 24.16], ["M9", 243.68, 24.16], ["M9", 286.88, 24.16], ["M9", 330.08, 24.16],
  ["M9", 373.28, 24.16], ["M9", 416.48, 24.16], ["M9", 27.68, 72.48], ["M9", 70.88, 72.48],
  ["M9", 114.08, 72.48], ["M9", 157.28, 72.48], ["M9", 200.48, 72.48], ["M9", 243.68, 72.48],
  ["M9", 286.88, 72.48], ["M9", 330.08, 72.48], ["M9", 373.28, 72.48], ["M9", 416.48, 72.48],
]

# The grid runs to M9; signals stay on M1 to M7
[routing]
top_supply_layer = "M9"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the eight chains stitched in the layout database"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_s_n", "rst_h_n", "rst_q_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a three-stage synchronizer in its domain"

# PROJECT CHECKS SEEN TO FAIL
[[fault]]
patch = "tests/faults/status_not_reset.patch"
command = "python3 scripts/fourstate.py"
says = "FOURSTATE FAIL"
