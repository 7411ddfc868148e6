# beacon_cru

`beacon_cru` recovers the central unit's reference clock from a comb of 32 pilot tones
in the IF of an analog-fronthaul remote unit, and steers the sample PLL (a 32-bit DCO
word) and four LO synthesizers (32-bit frequency words) once every 128 `clk_q` cycles.
It is one flat block on ASAP7, built with OpenROAD-flow-scripts, at a 1228.8 MHz
sample clock with on-block divide-by-2 and divide-by-4 clocks, with eight SRAM macros.

The specification, the interface document (ports and registers) and the design
review of the plan are in `doc/`; the run records are in `runs/`.

## Layout

![beacon_cru routed, run r10, coloured by unit](runs/layout_r10.png)

The final routed database of run r10, drawn by `scripts/layout_picture.py`: data
flows from the decimator at the east end (orange) through the overlap and FFT
macros (purple and blue) and the extractor (green) to the tracker and its two
history macros at the west end (red). Each macro is drawn in a dark shade of its
unit; 0 of 137,585 cells are left without a unit.

## Status

Not signed off. Run r10 (`runs/signoff_r10.rst`) is one `make signoff` in an empty
build folder from a fresh clone of commit f4786e8, moved on to commit ac431c1 (tree
hooks only) before the tree stage began; the RTL is frozen at 0a96c80. It ended
`SIGNOFF FAIL` with 27 checks passed and one failed, slack, on a single endpoint:

- hold in shift mode at FF, -11.1 ps on one of 27,290 endpoints (`scan_in[2]` to a
  holdover register's scan input), listed in `signoff/pending` with its cause. The
  hold ECO stage that would mend it was not run.

Clock-pin slew at TT, r9's open item, now passes (51.26 ps against 60), and so does
every other check. With that row in the pending list the same layout would read
`SIGNOFF OPEN`; that verdict was not run.

The project's clock check misses `clk_q` insertion at SS by 0.6 ps (420.6 ps against
420), on one east-end leaf of the decimator's third halfband; `clk_q` skew now passes
(75.2 ps, 83.4 in r9) and every FF figure passes. The area check and the scan shift
through all eight chains pass. The four-state run passes. The hand-off views had not
finished for r10 when its record was written; their last figures are r9's (all
passing). No release has been
marked, since closure has not ended.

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

Figures of run r10 (`runs/signoff_r10.rst`, `runs/signoff.csv`, `runs/runs.csv`):
`make signoff SIGNOFF_ARGS=--record` from a fresh clone of commit f4786e8, moved on to
ac431c1 before the tree stage, RTL frozen at commit 0a96c80. Rows marked r9 are from
run r9 (`runs/signoff_r9.rst`, commit 85e9632). Sign-off times the layout at SS (0.63 V, 100 C), TT and FF with
its own extraction and 5% derates.

| target | limit | measured | run |
|---|---|---|---|
| setup, both modes, SS/TT/FF | no negative slack | +21.7 ps worst | r10, sign-off |
| hold, both modes, SS/TT/FF | no negative slack | -11.1 ps in shift at FF on one endpoint (miss); func +6.8 ps | r10, sign-off |
| clk_s insertion, skew | 350 ps, 80 ps | 280.7 ps, 51.9 ps at SS; 190.7, 32.2 at FF | r10 routed |
| clk_h insertion, skew | 420 ps, 80 ps | 373.4 ps, 72.0 ps at SS; 233.6, 43.6 at FF | r10 routed |
| clk_q insertion, skew | 420 ps, 80 ps | 420.6 ps (miss by 0.6), 75.2 ps at SS; 281.8, 60.2 at FF | r10 routed |
| crossing pairs | within 80 ps | s to h 46.1, h to q 55.7, q to h 35.9 ps at SS | r10 routed |
| clock-pin slew at TT | 60 ps | 51.26 ps | r10, sign-off |
| slew, capacitance | Liberty and SDC limits | met in both modes at every corner | r10, sign-off |
| static IR drop | 3% per rail | 1.73% (12.1 mV, an estimate) | r10, sign-off |
| routing, DRC, LVS | clean | clean | r10, sign-off |
| equivalence, RTL match, crossings | proved | pass | r10, sign-off |
| gate-level bench | every run | pass | r10, sign-off |
| power at TT, workload | | 63.4 mW (an estimate) | r10, sign-off |
| update interval | at most 128 clk_q cycles | 128 | bench `+test=workload` |
| loop latency | at most 400 clk_q cycles | 209 | bench `+test=workload` |
| outline | 4.5:1, long edges east-west | 421.578 x 93.69 um die (4.500), 39,498 um2 | r10 |
| cell area | | 18,021 um2 | r10, sign-off |
| utilization | 54% | 54.3% | r10 final, `scripts/area_check.py` |
| SLVT share | at most 28% of cells | 9.6% | r10 final, `scripts/area_check.py` |
| cells | plan 52,000 (sign-off bar 156,000 synthesized) | 130,971 | r10, synthesis |
| coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 | 99.7%, 99.0%; pass | r10, sign-off |
| scan shift, every chain | pass | 8 of 8 | r10 final, `scripts/scan_shift.py` |

Clock figures are from `scripts/clock_check.tcl` on the final database with
sign-off's own extraction (SS.spef and FF.spef), counted from the `clk_s` pin.

## Closed and open

Closed: the full RTL at N = 256 with its bit-exact model, the unit tests and the
top-level bench, coverage and mutants in CI; the constraints for both modes; the flow
to GDS with scan chains, clock gates, the floorplan, the power grid and own
clock-tree hooks; static IR drop, clock root, static control nets (each missed in run
r7, each passing since r9), clock-pin slew at TT (missed in r9, passing in r10);
whole sign-off runs r7 to r10 with every miss listed; RTL freeze and the frozen
outline.

Open:

- hold in shift mode at FF on one endpoint (`signoff/pending`, r10's figure above);
- `clk_q` insertion at SS in the project's clock check (420.6 ps against 420);
- the detailed router's peak of 41.2 GB, 87% of the machine, against an aim of 80%;
- the 20 ps margin aimed at on each insertion, skew and crossing pair;
- release 1.0, which waits for closure.

The hold ECO stage (`make flow-eco`, then `make signoff-eco`) exists, and has not
been run to its end on any routed database.
