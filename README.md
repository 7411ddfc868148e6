# beacon_cru

`beacon_cru` recovers the central unit's reference clock from a comb of 32 pilot tones
in the IF of an analog-fronthaul remote unit, and steers the sample PLL (a 32-bit DCO
word) and four LO synthesizers (32-bit frequency words) once every 128 `clk_q` cycles.
It is one flat block on ASAP7, built with OpenROAD-flow-scripts, at a 1228.8 MHz
sample clock with on-block divide-by-2 and divide-by-4 clocks, with eight SRAM macros.

The specification, the interface document (ports and registers) and the design
review of the plan are in `doc/`; the run records are in `runs/`.

## Layout

![beacon_cru routed, run r8, coloured by unit](runs/layout_r8.png)

Run r7 after the clock tree and global route, drawn by `scripts/layout_picture.py`
from the database: data flows from the decimator at the east end (orange) through
the overlap and FFT macros (blue) and the extractor (green) to the tracker and its
two history macros at the west end (red). Macros are dark grey; gates that synthesis
left without a unit name are light grey.

## Status

Not signed off. Run r8 (`runs/signoff_r8.rst`, flow scripts of commit e254c27, RTL
frozen at 0a96c80) ended `SIGNOFF FAIL`: 24 checks passed; IR drop (2.14% VDD,
1.56% VSS) and clock slew now pass and their pending rows are removed. Still open in
`signoff/pending`: slew of 0.3253 ns against 0.32 on the 8 loads of one repair net
(`net8952`), and hold at FF of -0.26 ps on one SI endpoint. The project's clock check
fails on `clk_q` insertion, 422.5 ps at SS against 420. Setup passed everywhere
(+23.7 ps), power at TT on the workload is 63.0 mW. The hold ECO stage
(`make flow-eco`, then `make signoff-eco`) exists but was not run on r8, and
`make views` was run only on r7. The table below still gives r7's figures except
where this paragraph states r8's.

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

| lane | steps | threads | expected | measured |
|---|---|---|---|---|
| flow | synthesis, floorplan, placement | 8 | 40 min (14.6, 2.0 and 23.2 in run r7) | not yet measured |
| flow | placement checks, beside the scan shift | 11 | 8 min (10.3 for the early sign-off on 2 cores, 4.3 for one mode's flow checks on 2 threads) | not yet measured |
| flow | scan shift | 4 | 7 min (422 s on the final database of run r7) | not yet measured |
| sources | lock, design, bench, coverage, mutants | 3 | 20 min (8.3 on 8 cores) | not yet measured |
| unit | six unit tests, four-state run | 4 | no figure on record | not yet measured |
| all | | 15 | 48 min, set by the flow lane | not yet measured |

The flow lane alone is over the 20 minutes aimed at.

Other targets: `make flow-cts`, `make flow-route`, `make flow-final` (each builds the
stages before it), `make cts-trial` (a clock tree without repair, with its clock
figures), `make -f flow/flow.mk clock-check area-check`, `make coverage`,
`make scan-shift`, and `make signoff`, which builds everything from a clean checkout
to GDS and runs `scripts/signoff_all.sh`: the `signoff` command, then the project's
clock, area, scan-shift (on the final database) and four-state checks. Synthesis,
placement and the tree run on 8 threads, routing and the final stage on 12 (run r8 routed on 10), so that
a run repeats exactly.

## Targets and results

Figures from the runs named in `runs/runs.csv`. Run r7 is the first whole pass, from
a clean build folder to GDS and `make signoff SIGNOFF_ARGS=--record`
(`runs/signoff_r7.rst`, `runs/signoff.csv`), on the flow of commit a69584a and the
RTL frozen at commit 0a96c80. Its verdict is `SIGNOFF FAIL`: 25 checks passed and
four failed (ir, slack, clocks, electrical); each is now in `signoff/pending`.
Sign-off times the layout at SS (0.63 V, 100 C), TT and FF with its own extraction
and 5% derates.

| target | limit | measured | run |
|---|---|---|---|
| setup, both modes, SS/TT/FF | no negative slack | +19.0 ps worst | r7, sign-off |
| hold, both modes, SS/TT/FF | no negative slack | -6.5 ps in shift at FF, 2 endpoints (miss) | r7, sign-off |
| clk_s insertion, skew | 350 ps, 80 ps | 269.1 ps, 43.4 ps at SS; 190.5, 37.8 at FF | r7 routed |
| clk_h insertion, skew | 420 ps, 80 ps | 349.3 ps, 64.9 ps at SS; 220.9, 41.7 at FF | r7 routed |
| clk_q insertion, skew | 420 ps, 80 ps | 413.9 ps, 63.6 ps at SS; 270.2, 45.9 at FF | r7 routed |
| crossing pairs | within 80 ps | s to h 66.9, h to q 70.2, q to h 69.6 ps at SS | r7 routed |
| clock-pin slew at TT | 60 ps | 103.7 ps on the 36 pins of the clk_s pin's net (miss) | r7, sign-off |
| slew, capacitance | Liberty and SDC limits | 12 pins of the test_mode net at 0.427 ns (miss) | r7, sign-off |
| static IR drop | 3% per rail | 5.83% VDD, 5.13% VSS (miss) | r7, sign-off |
| routing, DRC, LVS | clean | clean (DRC on 86 of 430 windows) | r7, sign-off |
| equivalence, RTL match, crossings | proved | pass | r7, sign-off |
| gate-level bench | every run | 22 of 22 | r7, sign-off |
| power at TT, workload | | 62.7 mW | r7, sign-off |
| update interval | at most 128 clk_q cycles | 128 | bench `+test=workload` |
| loop latency | at most 400 clk_q cycles | 209 | bench `+test=workload` |
| outline | 4.5:1, long edges east-west | 421.578 x 93.69 um die (4.500) | r7 |
| utilization | 54% | 53.2% | r7 final |
| SLVT share | at most 28% of cells | 10.0% | r7 final |
| cells | plan 52,000 (sign-off bar 156,000 synthesized) | 130,971 | r7, synthesis |
| scan chains | eight, one clock each, all shifting | 8 of 8 | r7 final, `scripts/scan_shift.py` |
| coverage | 90% of lines and branches | 99.7% lines, 99.0% branches | r7, sign-off |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | r7, sign-off |

Clock figures are from `scripts/clock_check.tcl` on the final database with
sign-off's own extraction (SS.spef and FF.spef), counted from the `clk_s` pin. With
placement parasitics after the tree the same script read `clk_q` 445.7 ps and the
`clk_h` to `clk_q` pair 81.0 ps (`runs/clock_tree.rst`).

## Closed and open

Closed: the full RTL at N = 256 with its bit-exact model, the unit tests and the
top-level bench with eleven runs, coverage and mutants in CI; the constraints for
both modes; the flow to GDS with scan chains, clock gates, the floorplan, the power
grid and own clock-tree hooks; one whole sign-off run (r7) with every miss listed;
RTL freeze and the frozen outline.

Open, each in `signoff/pending`: static IR drop (5.8%), hold in shift at FF
(-6.5 ps, two scan inputs), the slew of the `clk_s` pin's own net at the divider and
the missing tree there, and the unbuffered `test_mode` net. No ECO has been run yet.
