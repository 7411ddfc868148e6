# beacon_cru

`beacon_cru` recovers the central unit's reference clock from a comb of 32 pilot tones
in the IF of an analog-fronthaul remote unit, and steers the sample PLL (a 32-bit DCO
word) and four LO synthesizers (32-bit frequency words) once every 128 `clk_q` cycles.
It is one flat block on ASAP7, built with OpenROAD-flow-scripts, at a 1228.8 MHz
sample clock with on-block divide-by-2 and divide-by-4 clocks, with eight SRAM macros.

The specification, the interface document (ports and registers) and the design
review of the plan are in `doc/`; the run records are in `runs/`.

## Layout

![beacon_cru routed, run r14, coloured by unit](runs/layout_r14.png)

The final routed database of run r14, drawn by `scripts/layout_picture.py`: data
flows from the decimator at the east end (orange) through the overlap and FFT
macros (purple and blue) and the extractor (green) to the tracker and its two
history macros at the west end (red). Each macro is drawn in a dark shade of its
unit; 0 of 137,630 cells are left without a unit. The hold ECO of release 1.1 swaps
one cell in place and leaves the picture as it is. Release 1.0 (run r13) has the same
floorplan and placement (`runs/layout_r13.png`).

## Status

Release 1.1 is signed off. It is run r14 followed by the hold ECO stage on r14's
final database (run r14 ECO, `runs/signoff_r14_eco.rst`), which on a checkout of
release 1.1 (commit 5f73fa1) are:

    make signoff SIGNOFF_ARGS=--record JOBS=12      # run r14, in an empty build folder of a fresh clone
    make flow-eco ECO_FIX=swap ECO_MODE=shift       # the hold ECO on r14's final database
    make signoff-eco SIGNOFF_ARGS=--record JOBS=12  # sign-off of the ECO variant

The first command exits with an error, since sign-off fails on r14; the ECO stage reads
that sign-off's extraction and constraints from `build/signoff/beacon_cru`.

- Run r14 (`runs/signoff_r14.rst`) ended `SIGNOFF FAIL`, 27 checks passed, on one
  endpoint: hold in shift mode at FF, -3.0 ps from `scan_in[4]` to the scan input of a
  CORDIC register, whose path is a single RVT hold buffer.
- The ECO stage (`flow/eco_swap.tcl`) gave that buffer the hold buffer HB2xp67 of the
  same outline, whose pins cover the routed vias, so no wire changed. The endpoint went
  to +39.5 ps at FF.
- The ECO variant's sign-off passed every item of every check; the one failure it
  reported was the pending row for the miss, which it asked to remove. With the row
  removed, the release run of the same build ended `SIGNOFF PASS beacon_cru: 30 passed;
  not applicable: frozen, antenna, rebuilt, levels`.
- Every project check passes on it: the clock check at SS and FF (`clk_q` insertion
  416.8 ps at SS against 420), area, the scan shift through all eight chains on the
  ECO's netlist, the four-state run, and `make views` with each of its view checks.

No whole `make signoff` from a clean checkout includes the ECO stage: on a checkout of
release 1.1 (5f73fa1), a clean `make signoff` rebuilds r14 and its one hold miss, and
the two ECO commands above then rebuild the release.

The head's flow adds a shift-mode hold repair on global routing's parasitics
(`flow/grt_shift_hold.tcl`, `GRT_SHIFT_HOLD_MARGIN`, 18 ps by default), which meets
that miss at its cause. Trial r15 (`runs/trial_r15.rst`) ran it on a copy of r14's
tree, routed in detail and signed off parasitics, slack, electrical and clocks with
`--only`: `SIGNOFF PARTIAL`, 4 passed, hold in shift at FF +11.0 ps on the former miss
without an ECO, setup +22.2 ps, and the clock check's `clk_q` insertion 417.2 ps at SS.
No whole `make signoff` of the head has been run; the head is not signed off.

Release 1.0 (run r13, commit 00e4c90) stays on record, signed off with the project's
clock check missing `clk_q` insertion at SS by 3.8 ps.

## Release 1.1

Release 1.1 is commit 5f73fa1 (`runs/release_1.1.rst`). Its layout is run r14 and the
hold ECO above; no commit from 0d588f5 to 5f73fa1 changes what synthesis and placement
read, and none after 57b2058 changes what the flow reads before the ECO stage.
`signoff run signoff/beacon_cru.toml --release -D variant=eco` on that build, from the
checkout at 5f73fa1, ended `SIGNOFF PASS beacon_cru: 30 passed; not applicable: frozen,
antenna, rebuilt, levels`, with the lock, the project's fault and the record compared
and passing. Its figures are the r14 ECO column of the table below. Its views come from
`make views` on the ECO's final database, and every view check passed. The release was
not rebuilt from a clean checkout of 5f73fa1.

## Release 1.0

Release 1.0 is commit 00e4c90: run r13, from a fresh clone of it in an empty build
folder (`runs/release_1.0.rst`). `signoff run signoff/beacon_cru.toml --release` on
r13's build ended `SIGNOFF PASS beacon_cru: 30 passed; not applicable: frozen,
antenna, rebuilt, levels`. The project's clock check missed `clk_q` insertion at SS
there (423.8 ps against 420), which `signoff` does not judge.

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

Measured: the CI run of commit 5adaff7 passed in 2,002 s (33 min) from a clean
checkout with an empty HOME, 11 of 11 steps, that of commit 8c34e16 in 1,983 s, that of
commit 7ff6047 in 2,328 s (39 min), that of commit ba57698 in 2,794 s (47 min), that of commit 9514dd1 in 2,802 s, and that of commit 8de7588 in 3,116 s (52 min), against 3,726 s (62 min)
for the last CI run with the steps in series. The time of each lane was not kept, since a passing CI run keeps no log.

The flow lane alone is over the 20 minutes aimed at: synthesis and placement of
131,000 cells take about 30 minutes on 8 threads (run r9: 14.2 min of synthesis,
14.1 of global placement).

Other targets: `make flow-cts`, `make flow-route`, `make flow-final` (each builds the
stages before it), `make cts-trial` (a clock tree without repair, with its clock
figures), `make -f flow/flow.mk clock-check area-check`, `make coverage`,
`make scan-shift`, and `make signoff`, which builds everything from a clean checkout
to GDS and runs `scripts/signoff_all.sh`: the `signoff` command, then the project's
clock, area, scan-shift (on the final database) and four-state checks, and the views.
Synthesis, placement and the tree run on 8 threads, routing and the final stage on
12, so that a run repeats exactly.

After `make signoff`, `make flow-eco` repairs hold on the final database with
sign-off's parasitics, into the variant `eco`, and `make signoff-eco` signs that
variant off the same way. `ECO_FIX=swap` (`flow/eco_swap.tcl`) swaps buffers on the
failing paths for slower cells of the same outline and changes no wire; `ECO_FIX=route`
(`flow/eco.tcl`, the default) inserts buffers and routes them. `make eco-swap-probe
ECO_SWAP_PROBE="INSTANCE MASTER ..."` prints what the swap's wiring check says of
given pairs and changes nothing.

## Targets and results

Figures of run r13 (release 1.0, `runs/signoff_r13.rst`), a `make signoff
SIGNOFF_ARGS=--record` in an empty build folder of a fresh clone, and of run r14 ECO
(release 1.1, `runs/signoff_r14_eco.rst`): run r14 made the same way, then the hold
ECO and `make signoff-eco SIGNOFF_ARGS=--record`. RTL frozen at commit 0a96c80. Sign-off times the layout at SS
(0.63 V, 100 C), TT and FF with its own extraction and 5% derates.

| target | limit | r13, release 1.0 | r14 ECO, release 1.1 |
|---|---|---|---|
| setup, both modes, SS/TT/FF | no negative slack | +21.3 ps worst (func, SS) | +23.5 ps worst (func, SS) |
| hold, both modes, SS/TT/FF | no negative slack | +9.0 ps worst (FF, func and shift) | +9.2 ps worst (FF, func and shift); r14 before the ECO -3.0 ps (shift, FF, one endpoint) |
| clk_s insertion, skew | 350 ps, 80 ps | 279.3, 50.4 ps at SS; 190.6, 32.1 at FF | 278.6, 50.5 ps at SS; 190.2, 32.3 at FF |
| clk_h insertion, skew | 420 ps, 80 ps | 374.5, 72.5 ps at SS; 234.3, 43.8 at FF | 374.5, 73.3 ps at SS; 234.3, 44.5 at FF |
| clk_q insertion, skew | 420 ps, 80 ps | 423.8 (miss by 3.8), 77.0 ps at SS; 284.4, 62.0 at FF | 416.8, 67.0 ps at SS; 273.9, 51.8 at FF |
| crossing pairs | within 80 ps | s to h 47.0, h to q 57.6, q to h 36.3 ps at SS | s to h 47.2, h to q 39.1, q to h 16.9 ps at SS |
| clock-pin slew at TT | 60 ps | 49.88 ps | 49.78 ps |
| slew, capacitance | Liberty and SDC limits | slew 277.1 ps at SS against 320; 12.46 fF against 23.04 | slew 296.5 ps at SS (the ECO's cell; r14 273.3); 12.6 fF |
| static IR drop | 3% per rail | 1.73% VDD, 1.56% VSS (12.1 mV, an estimate) | 1.73% VDD, 1.56% VSS (an estimate) |
| routing, DRC, LVS | clean | clean | clean |
| equivalence, RTL match, crossings | proved | pass | pass |
| gate-level bench | every run | pass | pass |
| power at TT, workload | | 63.4 mW (an estimate) | 63.4 mW (an estimate) |
| update interval | at most 128 clk_q cycles | 128 | 128 |
| loop latency | at most 400 clk_q cycles | 209 | 209 |
| outline | 4.5:1, long edges east-west | 421.578 x 93.69 um die (4.500), 39,498 um2 | the same |
| cell area | | 18,038 um2 | 18,025 um2 |
| utilization | 54% | 54.3% | 54.3% |
| SLVT share | at most 28% of cells | 9.6% | 9.6% |
| cells | plan 52,000 (sign-off bar 156,000 synthesized) | 130,971 | 130,971 |
| coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 | 99.7%, 99.0%; pass | 99.7%, 99.0%; 29 of 30, 17 of 20 |
| scan shift, every chain | pass | 8 of 8 | 8 of 8 |
| detailed-route memory | aim: 80% of the machine | 41.4 GB, 87.7% (miss) | 36.8 GiB, 77.9% (r14; the ECO routes nothing) |

Clock figures are from `scripts/clock_check.tcl` on the final database with
sign-off's own extraction (SS.spef and FF.spef), counted from the `clk_s` pin. The
update interval and loop latency come from the bench's `+test=workload`, and the
area, utilization and SLVT share from `scripts/area_check.py`. The sign-off of the
ECO variant ran the bench with the staggered reset run, added after r14: 12 of 12 runs
pass on the RTL and on both netlists, and they catch 29 of 30 drawn mutants and 17 of
20 in control logic (`doc/units/verification.rst`).

## Closed and open

Closed: the full RTL at N = 256 with its bit-exact model, the unit tests and the
top-level bench, coverage and mutants in CI; the constraints for both modes; the flow
to GDS with scan chains, clock gates, the floorplan, the power grid and own
clock-tree hooks; static IR drop, clock root, static control nets (each missed in run
r7, each passing since r9), clock-pin slew at TT (missed in r9, passing since r10);
slew on every net (missed in r8 and r12, passing since r13); `SIGNOFF PASS` in run r13
from a clean checkout (the misses of runs r7 to r12 are listed in their records); the
hand-off views of r13 with all their checks passing; RTL freeze and the frozen
outline; release 1.0; `clk_q` insertion and every other clock figure of the project's
clock check (missed from r8 to r13, passing in r14); the detailed router's memory
under 80% of the machine (missed from r7 to r13, 77.9% in r14); hold in shift mode at
FF (missed in r14 by 3.0 ps, passing after the hold ECO); release 1.1 with every
sign-off and project check passing.

Open:

- a whole `make signoff` of the head, whose flow adds the shift hold repair on global
  routing's parasitics: the tree's repair runs on placement parasitics, which put
  24.8 ps more into r14's failing `scan_in[4]` path (routed on M4 and M6) than
  sign-off's extraction does (`runs/signoff_r14_eco.rst`). The new pass was carried
  through the detailed route and a partial sign-off in trial r15 only, and that
  trial's detailed route peaked at 79.8% of the machine's memory;
- the worst slew is now 296.5 ps at SS against 320, at the scan input that the ECO's
  hold buffer drives;
- the 20 ps margin aimed at on each insertion and skew (in r14 `clk_q` insertion is
  3.2 ps inside its budget, `clk_h` skew 6.7 ps and `clk_q` skew 13.0 ps inside);
  the crossing pairs and the `clk_s` skew have it;
- the ECO stage's route (`ECO_FIX=route`), which on r12's database ended after 64
  passes with 232 violations whose cause was not read (`runs/signoff_r12.rst`); release
  1.1 used the swap, which routes nothing;
- a case where the extractor and the model part: the extractor counts the window
  parity from the first window captured after a `clk_q` reset, which can be a window
  left in the FFT by a short `rst_q_n`, so with `rst_h_n` held long enough after it
  the half turn goes to the wrong windows. The frozen RTL fails the five window
  parity runs of the bench (`make bench-parity`) and stays as it is. The fix is a
  patch in `eco/` that `make eco-src` applies to a copy in `build/eco/src`, with
  its own sign-off configuration (`signoff/beacon_cru_eco.toml`). On that copy the
  release runs, the parity runs and the unit tests pass (`make eco-bench`,
  `make bench-parity-eco`, `make eco-unit`, `make eco-mutants`). The fix adds a
  port to two units (`doc/units/verification.rst`, window parity runs). Its
  layout ECO has a netlist stage only: `make flow-eco-parity ECO_FROM=eco`
  synthesises the patched sources, copies the changed cone into the final
  database and sweeps the dead logic, into the variant `parity`, and
  `make flow-eco-parity-equiv` compares its netlist with that synthesis. On
  trial r15's database it added 4 gates, removed 9 registers and 22 gates,
  left 21 nets to route again and moved no cell (`runs/eco_parity_r15.rst`).
  The routing step and the sign-off of the ECO have not been run.
