include = "signoff/beacon_cru.limits.toml"
design = "eco/$bench.json"
patience = 4

# The window parity fix, applied by make eco-src to a copy of the sources in
# build/eco/src. The bench is eco/design.json (the release runs on the patched
# sources), eco/parity.json (the parity runs on the patched sources) or
# eco/parity_frozen.json (the parity runs on the frozen RTL, which fail).
[vars]
bench = "design"
start = "base"
variant = "parity"

# The layout ECO starts from release 1.2's final database, variant base (or
# variant eco, -D start=eco, where the base layout needed the hold ECO).
# make flow-eco-parity runs its netlist stage, its routing step and the
# flow's final report and GDS into the variant parity. With -D variant=base
# and -D bench=parity_frozen the gate-level bench runs the parity runs on
# release 1.2's own netlists (make gates-parity-frozen), where they fail.
[files]
synth = "build/flow/results/asap7/beacon_cru/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/beacon_cru/$variant/6_final.odb"
gds = "build/flow/results/asap7/beacon_cru/$variant/6_final.gds"

# Kept: ports, pins and their order, the outline, placement (no start cell
# moved or removed) and the clock tree (its cells, places and sinks), except
# for the 31 cells that the fix removes. Not kept, each for a change that the
# fix makes by design:
# - netlist and logic: the window parity register gets a new cone, and
#   hop_started and hop_timer leave with their gates;
# - base_layers: new gates go to free sites, the gaps around them are filled
#   again, and 22 nets get new wires.
# The fix adds no register, so the scan chains keep their flip-flops but
# those nine, and the clock tree gains no sink.
[frozen]
start = "build/flow/results/asap7/beacon_cru/$start/6_final.odb"
keep = ["ports", "pin_order", "pins", "outline", "placement", "clock_tree"]
except = [
  "u_pilot_extractor.hop_started*", "u_pilot_extractor.hop_timer*",
  "_202852_", "_202853_", "_202854_", "_202855_", "_202856_", "_202857_", "_202858_", "_202859_",
  "_202860_", "_202861_", "_202862_", "_202863_", "_202864_", "_202865_", "_202866_", "_202867_",
  "_202868_", "_207840_", "_207858_", "_207859_", "_207906_", "_207907_",
]
reason = """The fix removes the hop timer: its nine registers (hop_started, hop_timer[7:0]), sinks of two clk_q leaf nets, and the 22 gates that fed only them, as the netlist stage's report lists them. Removed, not moved."""

# GOALS, from the netlist stage's plan on release 1.2's final database (run
# r16), made before its route: 4 gates and 1 branch buffer added (the figure
# counts no fill; 54 fill cells were added too), 31 cells removed, no start
# cell moved, and 53 nets rerouted: the 22 whose pins changed and get new
# wires, and the 31 that the netlist stage deleted with the removed cells.
# The first goals (cells_added at most 59, nets_rerouted at most 22) counted
# fill and left the deleted nets out; the figure counts them as rerouted
# (read on the ECO's database: 17 nets rewired, 5 new, 31 gone).
[[goal]]
figure = "cells_added"
max = 5

[[goal]]
figure = "cells_removed"
max = 31

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 53

# PARITY RUNS
# They count for coverage and mutants beside the release runs.
[[extra_bench]]
top = "beacon_cru_tb"
files = ["build/eco/src/tb/beacon_cru_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=staggered +vectors=parity/hold_384 +seed=21",
  "+test=staggered +vectors=parity/hold_451 +seed=22",
  "+test=staggered +vectors=parity/hold_511 +seed=23",
  "+test=staggered +vectors=parity/hold_640 +seed=24",
  "+test=staggered +vectors=parity/odd_first +seed=25",
]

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
# (every second strap of the rail) in two rows at a quarter and three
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
build = "make eco-src"
command = "python3 build/eco/src/scripts/fourstate.py"
says = "FOURSTATE FAIL"
