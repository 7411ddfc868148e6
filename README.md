# beacon_cru

`beacon_cru` recovers the central unit's reference clock from a comb of 32 pilot tones
in the IF of an analog-fronthaul remote unit, and steers the sample PLL (a 32-bit DCO
word) and four LO synthesizers (32-bit frequency words) once every 128 `clk_q` cycles.
It is one flat block on ASAP7, built with OpenROAD-flow-scripts, at a 1228.8 MHz
sample clock with on-block divide-by-2 and divide-by-4 clocks, with eight SRAM macros.

The specification, the interface document (ports and registers) and the design
review of the plan are in `doc/`; the run records are in `runs/`.

## Layout

![beacon_cru after global route, run r7](runs/layout_r7.png)

Run r7 after the clock tree and global route, drawn by `scripts/layout_picture.py`
from the database: data flows from the decimator at the east end (orange) through
the overlap and FFT macros (blue) and the extractor (green) to the tracker and its
two history macros at the west end (red). Macros are dark grey; gates that synthesis
left without a unit name are light grey.

## Status

Not signed off. See the table below and `signoff/pending`.

RTL freeze is declared at the RTL of commit 0a96c80 (`runs/rtl_freeze.rst`), with
the outline frozen at die 421.578 x 93.69 um and core 419.418 x 91.53 um. From
there an RTL change needs a reason from a report, a review or a failing test.

## Required tools

- `signoff` (the sign-off command of this machine, version 1.6d): the project's sign-off.
  Only `SIGNOFF PASS` from it counts as signed off.
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with
  `read_slang`, Verilator 5, Icarus Verilog 13, KLayout, Python 3 with NumPy.

## Test

CI runs `.ci/run`, which runs:

    make ci

`scripts/ci.sh` runs the unit tests under `tests/unit`, the four-state Icarus run
(`scripts/fourstate.py`), `signoff run signoff/beacon_cru.toml --only
lock,design,bench,coverage,mutants`, the flow through placement with the checks of
`scripts/flow_checks.tcl` in both modes, `signoff run --early` on the placed
database, the floorplan and scan check (`scripts/floorplan_check.py`), and the scan
shift simulation through every chain (`scripts/scan_shift.py`). It ends with a line
`ci: N passed, N failed`. A run from a clean checkout took about 40 minutes, 26 of
them in synthesis and placement of 132,000 cells, over the 20 minutes aimed at.

Other targets: `make flow-cts`, `make flow-route`, `make flow-final` (each builds the
stages before it), `make cts-trial` (a clock tree without repair, with its clock
figures), `make -f flow/flow.mk clock-check area-check`, `make coverage`,
`make scan-shift`, and `make signoff`, which builds everything from a clean checkout
to GDS and runs `scripts/signoff_all.sh`: the `signoff` command, then the project's
clock, area, scan-shift (on the final database) and four-state checks. Synthesis,
placement and the tree run on 8 threads, routing and the final stage on 12, so that
a run repeats exactly.

## Targets and results

Figures from the runs named in `runs/runs.csv`. Timing at placement is at SS
(0.63 V, 100 C) with scan flip-flops, clock gates, 5% derates and the setup
uncertainty, with ideal clocks; nothing here is signed off. Run r6 is the CI flow
on commit 0a96c80. Runs r3 to r5 used the RTL of commit fea7a28 with the flow of
commit 7d8075b and the tree hooks of commit aa4d594; the stage-1 sum of commit
0a96c80 is not in them.

| target | limit | measured | run |
|---|---|---|---|
| clk_s setup at placement | within about 5% (-41 ps) | -20.3 ps | r6, placed |
| clk_h setup at placement | within about 5% (-81 ps) | +103.3 ps | r6, placed |
| clk_q setup at placement | within about 5% (-163 ps) | +11.7 ps | r6, placed |
| setup at SS after global route | no negative slack | clk_s -73.9, clk_h +26.6, clk_q +165.3 ps | r5, global route |
| hold after global route | no negative slack | +25.8 ps at SS, +12.0 ps at FF | r5, global route |
| clk_s insertion, skew | 350 ps, 80 ps | 345.3 ps, 42.2 ps at SS | r5 |
| clk_h insertion, skew | 420 ps, 80 ps | 403.6 ps, 27.7 ps at SS | r5 |
| clk_q insertion, skew | 420 ps, 80 ps | 501.3 ps (miss), 77.5 ps at SS | r5 |
| crossing pairs | within 80 ps | s to h 82.6, h to q 85.0, q to h 77.5 ps at SS | r5 |
| global route overflow | none | 0 | r5 |
| update interval | at most 128 clk_q cycles | 128 | bench `+test=workload` |
| loop latency | at most 400 clk_q cycles | 209 | bench `+test=workload` |
| outline | 4.5:1, long edges east-west | 434.97 x 96.66 um die | r3 |
| utilization | 54% | 50.7% after the tree (miss) | r5 |
| SLVT share | at most 28% of cells | 13.0% | r6, placed |
| cells | plan 52,000 (sign-off bar 156,000 synthesized) | 132,141 | r6, synthesis |
| scan chains | eight, one clock each, all shifting | 8 of 8 | r6, `scripts/scan_shift.py` |
| coverage | 90% of lines and branches | 99.7% lines, 99.0% branches | `signoff --only coverage` at 969105a |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 16 of 20 | `signoff --only mutants` at 969105a |
| detailed route, GDS, whole sign-off | clean | not run | |
| static IR drop | 3% per rail | not run | |
| DRC, LVS | clean | not run | |

## Closed and open

Closed: the full RTL at N = 256 with its bit-exact model, the unit tests and the
top-level bench with eleven runs and mutants in CI (coverage is run outside CI until
RTL freeze); the constraints for both modes; the flow through placement with scan
chains, clock gates, the floorplan and the power grid, placed within about 5% of each
period at SS (run r6).

Open: the `clk_q` insertion delay and two crossing pairs over their budgets after the
first clock tree (run r5), detailed routing, GDS and a whole sign-off run, and the
register naming that the sign-off `rtl` check pairs by (the r5 sign-off preview in `runs/`).
`signoff/pending` lists the misses that are known. RTL freeze has not been declared.
