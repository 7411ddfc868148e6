# beacon_cru

`beacon_cru` recovers the central unit's reference clock from a comb of 32 pilot tones
in the IF of an analog-fronthaul remote unit, and steers the sample PLL (a 32-bit DCO
word) and four LO synthesizers (32-bit frequency words) once every 128 `clk_q` cycles.
It is one flat block on ASAP7, built with OpenROAD-flow-scripts, at a 1228.8 MHz
sample clock with on-block divide-by-2 and divide-by-4 clocks, with eight SRAM macros.

The specification, the interface document (ports and registers) and the design
review of the plan are in `doc/`; the run records are in `runs/`.

## Layout

![beacon_cru routed, run r9, coloured by unit](runs/layout_r9.png)

The final routed database of run r9, drawn by `scripts/layout_picture.py`: data
flows from the decimator at the east end (orange) through the overlap and FFT
macros (purple and blue) and the extractor (green) to the tracker and its two
history macros at the west end (red). Each macro is drawn in a dark shade of its
unit; 0 of 137,807 cells are left without a unit.

## Status

Not signed off. Run r9 (`runs/signoff_r9.rst`) is one `make signoff` from a fresh
clone of commit 85e9632 in an empty build folder, with the RTL frozen at 0a96c80. It
ended `SIGNOFF FAIL` with 25 checks passed. Two of the three failed checks, slack and
electrical, failed only because their pending rows had nothing left under them: hold
now passes everywhere (+5.7 ps worst, at FF), setup too (+21.8 ps), and every slew and
capacitance limit is met. Those rows are removed. Still open in `signoff/pending`:

- clock-pin slew at TT, 83.16 ps against 60 on 13 of 13,433 pins in both modes,
  all on one `clk_h` leaf whose far sinks lie inside the tree hooks' 40 um reach.

The project's clock check fails at SS with sign-off's extraction: `clk_q` insertion
436.9 ps against 420 and `clk_q` skew 83.4 ps against 80, at the configuration link's
registers on the west edge. Every FF figure passes. With the current pending list, a recheck of the clocks,
electrical and slack checks on r9's build leaves clock slew as the only open item.
`make views` built every hand-off view from r9's final database and passed each of
its checks (`doc/integration.rst`, section Views). No release has been marked,
since closure has not ended.

## Required tools

- `signoff` (the sign-off command of this machine, version 1.6d): the project's sign-off.
  Only `SIGNOFF PASS` from it counts as signed off.
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with
  `read_slang`, Verilator 5, Icarus Verilog 13, KLayout, Python 3 with NumPy.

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

Measured: the CI run of commit 8de7588 passed in 3,116 s (52 min) from a clean
checkout, against 3,726 s (62 min) for the last CI run with the steps in series. The time of each lane was not kept, since a passing CI run keeps no log.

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

Figures of run r9 (`runs/signoff_r9.rst`, `runs/signoff.csv`, `runs/runs.csv`):
`make signoff SIGNOFF_ARGS=--record` from a fresh clone of commit 85e9632, RTL frozen
at commit 0a96c80. Sign-off times the layout at SS (0.63 V, 100 C), TT and FF with
its own extraction and 5% derates.

| target | limit | measured | run |
|---|---|---|---|
| setup, both modes, SS/TT/FF | no negative slack | +21.8 ps worst | r9, sign-off |
| hold, both modes, SS/TT/FF | no negative slack | +5.7 ps worst | r9, sign-off |
| clk_s insertion, skew | 350 ps, 80 ps | 275.8 ps, 53.3 ps at SS; 191.9, 39.4 at FF | r9 routed |
| clk_h insertion, skew | 420 ps, 80 ps | 367.7 ps, 65.9 ps at SS; 231.2, 41.0 at FF | r9 routed |
| clk_q insertion, skew | 420 ps, 80 ps | 436.9 ps, 83.4 ps at SS (miss); 294.9, 69.8 at FF | r9 routed |
| crossing pairs | within 80 ps | s to h 53.4, h to q 54.6, q to h 30.9 ps at SS | r9 routed |
| clock-pin slew at TT | 60 ps | 83.16 ps on 13 pins of one clk_h leaf (miss) | r9, sign-off |
| slew, capacitance | Liberty and SDC limits | met in both modes at every corner | r9, sign-off |
| static IR drop | 3% per rail | 2.15% VDD, 1.56% VSS (estimates) | r9, sign-off |
| routing, DRC, LVS | clean | clean | r9, sign-off |
| equivalence, RTL match, crossings | proved | pass | r9, sign-off |
| gate-level bench | every run | 22 of 22 | r9, sign-off |
| power at TT, workload | | 63.3 mW (an estimate) | r9, sign-off |
| update interval | at most 128 clk_q cycles | 128 | bench `+test=workload` |
| loop latency | at most 400 clk_q cycles | 209 | bench `+test=workload` |
| outline | 4.5:1, long edges east-west | 421.578 x 93.69 um die (4.500), 39,498 um2 | r9 |
| cell area | | 18,033 um2 | r9, sign-off |
| utilization | 54% | 54.3% | r9 final, `scripts/area_check.py` |
| SLVT share | at most 28% of cells | 9.6% | r9 final, `scripts/area_check.py` |
| cells | plan 52,000 (sign-off bar 156,000 synthesized) | 130,971 | r9, synthesis |
| coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 | pass | r9, sign-off |

Clock figures are from `scripts/clock_check.tcl` on the final database with
sign-off's own extraction (SS.spef and FF.spef), counted from the `clk_s` pin.

## Closed and open

Closed: the full RTL at N = 256 with its bit-exact model, the unit tests and the
top-level bench, coverage and mutants in CI; the constraints for both modes; the flow
to GDS with scan chains, clock gates, the floorplan, the power grid and own
clock-tree hooks; static IR drop, clock root, static control nets and hold in both
modes (each missed in run r7, each passing in r9); whole sign-off runs r7, r8 and r9
with every miss listed; RTL freeze and the frozen outline.

Open:

- clock-pin slew at TT on one `clk_h` leaf (`signoff/pending`, r9's figure above);
- `clk_q` insertion and skew at SS in the project's clock check (436.9 and 83.4 ps);
- the detailed router's peak of 41.1 GB, 87% of the machine, against an aim of 80%;
- the 20 ps margin aimed at on each insertion, skew and crossing pair;
- release 1.0, which waits for closure.

The hold ECO stage (`make flow-eco`, then `make signoff-eco`) exists, and has not
been run to its end on any routed database.
