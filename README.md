# beacon_cru

`beacon_cru` recovers the central unit's reference clock from a comb of 32 pilot tones
in the IF of an analog-fronthaul remote unit, and steers the sample PLL (a 32-bit DCO
word) and four LO synthesizers (32-bit frequency words) once every 128 `clk_q` cycles.
It is one flat block on ASAP7, built with OpenROAD-flow-scripts, at a 1228.8 MHz
sample clock with on-block divide-by-2 and divide-by-4 clocks, with eight SRAM macros.

The specification, the interface document (ports and registers) and the design
review of the plan are in `doc/`; the run records are in `runs/`.

## Layout

![beacon_cru routed, run r13, coloured by unit](runs/layout_r13.png)

The final routed database of run r13, drawn by `scripts/layout_picture.py`: data
flows from the decimator at the east end (orange) through the overlap and FFT
macros (purple and blue) and the extractor (green) to the tracker and its two
history macros at the west end (red). Each macro is drawn in a dark shade of its
unit; 0 of 137,808 cells are left without a unit.

## Status

Signed off. Run r13 (`runs/signoff_r13.rst`) is one `make signoff` in an empty build
folder from a fresh clone of commit 00e4c90; the RTL is frozen at 0a96c80. It ended
`SIGNOFF PASS` with 28 checks passed; lock, frozen, antenna, rebuilt, levels and
record had nothing to judge (the clone has no locked copy beside it; the release run
below compares the lock and passes it). `signoff/pending` is empty.

- Electrical passes in both modes: worst slew 277.1 ps at SS against 320. Run r12
  missed it on one placement repair net, which read 1.194 times global route's slew
  estimate once extracted; the repair after global route now aims 20% under the
  limit (`flow/grt_pre.tcl`), and split that net.
- Slack passes in both modes at every corner: setup +21.3 ps, hold +9.0 ps (FF, func
  and shift).

The project's clock check misses `clk_q` insertion at SS by 3.8 ps (423.8 ps against
420; r12 read 420.7 on the same tree); `clk_q` skew (77.0 ps) and every other
insertion, skew and pair pass, and every FF figure passes. Three attempts on this
class, the tree hooks of r8, those of r9 and r10, and the trials after r10 (far-branch
reach, clock layers at global route, removing the first single-load level), have not
brought it under 420 ps. What limits it: the `clk_q` registers span the 421 um core
from a clock mux at its middle, through eight buffer levels of about 30 ps each at SS
after about 90 ps of divider and mux, and each lever tried on the east branch also
speeds the early west branch, so that `clk_q` skew then breaks its 80 ps
(`runs/clock_tree.rst`). A chip that balances to the block must take the measured
insertion, which the timing models carry. The area check, the scan shift through all
eight chains and the four-state run pass. `make signoff` runs these project checks after
`signoff`, and so exits with an error on r13 because of the clock check.

## Release 1.0

Release 1.0 is commit 00e4c90: run r13 was made from a fresh clone of it, then the
head of main, in an empty build folder, and is the release run
(`runs/release_1.0.rst`). Its verdict and figures are those of this README. The
commits after it add records and documents only. `signoff run signoff/beacon_cru.toml
--release` on r13's build, from commit e32d126 (00e4c90 with r13's recorded figures),
ended `SIGNOFF PASS beacon_cru: 30 passed; not applicable: frozen, antenna, rebuilt,
levels`, with the lock, the project's fault and the record compared and passing. The
project's clock check still misses `clk_q` insertion at SS (under Status), which
`signoff` does not judge.

## Required tools

- `signoff` (the sign-off command of this machine, version 1.6d): the project's sign-off.
  Only `SIGNOFF PASS` from it counts as signed off.
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with
  `read_slang`, Verilator 5, Icarus Verilog 13, KLayout, Python 3 with NumPy.
- jemalloc (Debian's `libjemalloc2`), which routing preloads to keep the detailed
  router's memory down (`flow/flow.mk`). The routing stages stop if it is missing.

## Test

CI runs `.ci/run`, which runs:

    make ci

`scripts/ci.sh` runs three lanes side by side, each step with its own log in
`build/ci/`. The unit lane runs the unit tests under `tests/unit` one after another
and then the four-state Icarus run (`scripts/fourstate.py`). The sources lane runs
`signoff run signoff/beacon_cru.toml --only lock,design,bench,coverage,mutants`. The
flow lane runs the flow through placement (`scripts/ci_flow.sh place`) and then, side
by side on the placed database, the placement checks (`scripts/ci_flow.sh checks`: the
checks of `scripts/flow_checks.tcl` in both modes, `signoff run --early` and the
floorplan and scan check `scripts/floorplan_check.py`) and the scan shift simulation
through every chain (`scripts/scan_shift.py`). When the flow fails, the placement
checks and the scan shift are counted as failed without being run, and a step that
leaves no verdict because it crashed or was killed is counted as failed too. The run
then prints every step's log in order and ends with a line `ci: N passed, N failed`.
Thread counts are pinned to keep about 15 busy: 8 for the flow, 3 for the sources and
4 for the unit lane (Verilator's `-j 4`), and after placement 2 for each mode's flow
checks, 6 for the early sign-off, 1 for the floorplan check and 4 for the scan shift.
Run in series, the steps took about 60 minutes from a clean checkout.

| lane | steps | threads | expected |
|---|---|---|---|
| flow | synthesis, floorplan, placement | 8 | 40 min (14.6, 2.0 and 23.2 in run r7) |
| flow | placement checks, beside the scan shift | 11 | 8 min (10.3 for the early sign-off on 2 cores, 4.3 for one mode's flow checks on 2 threads) |
| flow | scan shift | 4 | 7 min (422 s on the final database of run r7) |
| sources | lock, design, bench, coverage, mutants | 3 | 20 min (8.3 on 8 cores) |
| unit | six unit tests, four-state run | 4 | no figure on record |
| all | | 15 | 48 min, set by the flow lane |

Measured: the CI run of commit ba57698 passed in 2,794 s (47 min) from a clean
checkout, that of commit 9514dd1 in 2,802 s, and that of commit 8de7588 in 3,116 s (52 min), against 3,726 s (62 min)
for the last CI run with the steps in series. The time of each lane was not kept, since a passing CI run keeps no log.

The flow lane alone is over the 20 minutes aimed at: synthesis and placement of
131,000 cells take about 30 minutes on 8 threads (run r9: 14.2 min of synthesis,
14.1 of global placement).

Other targets: `make flow-cts`, `make flow-route`, `make flow-final` (each builds the
stages before it), `make cts-trial` (a clock tree without repair, with its clock
figures), `make -f flow/flow.mk clock-check area-check`, `make coverage`,
`make scan-shift`, and `make signoff`, which builds everything from a clean checkout
to GDS and runs `scripts/signoff_all.sh`: the `signoff` command, then the project's
clock, area, scan-shift (on the final database) and four-state checks. Synthesis,
placement and the tree run on 8 threads, routing and the final stage on 12, so that
a run repeats exactly.

## Targets and results

Figures of run r13 (`runs/signoff_r13.rst`, `runs/runs.csv`): `make signoff
SIGNOFF_ARGS=--record` from a fresh clone of commit 00e4c90, RTL frozen at commit
0a96c80. Sign-off times the layout at SS (0.63 V, 100 C), TT and FF with its own
extraction and 5% derates.

| target | limit | measured | run |
|---|---|---|---|
| setup, both modes, SS/TT/FF | no negative slack | +21.3 ps worst (func, SS) | r13, sign-off |
| hold, both modes, SS/TT/FF | no negative slack | +9.0 ps worst (FF, func and shift) | r13, sign-off |
| clk_s insertion, skew | 350 ps, 80 ps | 279.3 ps, 50.4 ps at SS; 190.6, 32.1 at FF | r13 routed |
| clk_h insertion, skew | 420 ps, 80 ps | 374.5 ps, 72.5 ps at SS; 234.3, 43.8 at FF | r13 routed |
| clk_q insertion, skew | 420 ps, 80 ps | 423.8 ps (miss by 3.8), 77.0 ps at SS; 284.4, 62.0 at FF | r13 routed |
| crossing pairs | within 80 ps | s to h 47.0, h to q 57.6, q to h 36.3 ps at SS | r13 routed |
| clock-pin slew at TT | 60 ps | 49.88 ps | r13, sign-off |
| slew, capacitance | Liberty and SDC limits | slew 277.1 ps at SS against 320; capacitance 12.46 fF against 23.04 | r13, sign-off |
| static IR drop | 3% per rail | 1.73% VDD, 1.56% VSS (12.1 mV, an estimate) | r13, sign-off |
| routing, DRC, LVS | clean | clean | r13, sign-off |
| equivalence, RTL match, crossings | proved | pass | r13, sign-off |
| gate-level bench | every run | pass | r13, sign-off |
| power at TT, workload | | 63.4 mW (an estimate) | r13, sign-off |
| update interval | at most 128 clk_q cycles | 128 | bench `+test=workload` |
| loop latency | at most 400 clk_q cycles | 209 | bench `+test=workload` |
| outline | 4.5:1, long edges east-west | 421.578 x 93.69 um die (4.500), 39,498 um2 | r13 |
| cell area | | 18,038 um2 | r13, sign-off |
| utilization | 54% | 54.3% | r13 final, `scripts/area_check.py` |
| SLVT share | at most 28% of cells | 9.6% | r13 final, `scripts/area_check.py` |
| cells | plan 52,000 (sign-off bar 156,000 synthesized) | 130,971 | r13, synthesis |
| coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 | 99.7%, 99.0%; pass | r13, sign-off |
| scan shift, every chain | pass | 8 of 8 | r13 final, `scripts/scan_shift.py` |
| detailed-route memory | aim: 80% of the machine | 41.4 GB, 87.7% (miss) | r13 flow |

Clock figures are from `scripts/clock_check.tcl` on the final database with
sign-off's own extraction (SS.spef and FF.spef), counted from the `clk_s` pin.

## Closed and open

Closed: the full RTL at N = 256 with its bit-exact model, the unit tests and the
top-level bench, coverage and mutants in CI; the constraints for both modes; the flow
to GDS with scan chains, clock gates, the floorplan, the power grid and own
clock-tree hooks; static IR drop, clock root, static control nets (each missed in run
r7, each passing since r9), clock-pin slew at TT (missed in r9, passing since r10);
hold in shift mode (missed in r10 and r11, passing since r12); slew on every net
(missed in r8 and r12, passing in r13); `SIGNOFF PASS` in run r13 from a clean
checkout (the misses of runs r7 to r12 are listed in their records); the hand-off views
of r13 with all their checks passing; RTL freeze and the frozen outline; release 1.0.

Open:

- `clk_q` insertion at SS in the project's clock check (423.8 ps against 420), left
  after three attempts, with what limits it under Status;
- the detailed router's peak of 41.4 GB, 87.7% of the machine, against an aim of 80%;
- the 20 ps margin aimed at on each insertion, skew and crossing pair (`clk_h` skew
  72.5 ps, `clk_q` skew 77.0 ps, `clk_s` insertion 279.3 ps at SS are inside their
  limits by less);
- the ECO stage's route, which on r12's database ended after 64 passes with 232
  violations whose cause was not read (`runs/signoff_r12.rst`); r13 needed no ECO.
