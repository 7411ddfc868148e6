# beacon_cru

`beacon_cru` recovers the central unit's reference clock from a comb of 32 pilot tones
in the IF of an analog-fronthaul remote unit, and steers the sample PLL (a 32-bit DCO
word) and four LO synthesizers (32-bit frequency words) once every 128 `clk_q` cycles.
It is one flat block on ASAP7, built with OpenROAD-flow-scripts, at a 1228.8 MHz
sample clock with on-block divide-by-2 and divide-by-4 clocks, with eight SRAM macros.

The specification, the interface document (ports and registers) and the design
review of the plan are in `doc/`; the run records are in `runs/`.

## Layout

![beacon_cru routed, run r22, coloured by unit](runs/layout_r22.png)

The final routed database of run r22 (release 1.6), drawn by `scripts/layout_picture.py`:
data flows from the decimator at the east end (orange) through the overlap and FFT
macros (purple and blue) and the extractor (green) to the tracker and its two history
macros at the west end (red). Each macro is drawn in a dark shade of its unit. Releases
1.0 to 1.5 have the same floorplan (`runs/layout_r13.png`, `runs/layout_r14.png`,
`runs/layout_r16.png`, `runs/layout_r17.png`, `runs/layout_r18.png`,
`runs/layout_r20.png`).

## Status

Release 1.6 is signed off from one `make signoff` of a clean checkout. Its acquisition
wraps every phase step between frequency neighbours, and the step across zero, against
the window's first step (`runs/rtl_fixes_1_6.rst`), so that an evenly spaced comb is
acquired, up to an alias that tracking holds, at every timing phase. Before, a comb
near the edge of its acquisition range was acquired falsely, and so was a comb with
unequal gaps at most timing phases. The pilot table now requires evenly spaced pilots
(interface, pilot table). The RTL otherwise is release 1.5's.

- Run r22 (`runs/signoff_r22.rst`) is `make signoff SIGNOFF_ARGS=--record JOBS=12` in an
  empty build folder of a fresh clone of commit d638fd7. It ended after 1 h 46 min with
  `sign-off: every check passed` and no error from `make` (its exit status was not
  captured). The base layout passed, so the hold ECO did not run.
- Sign-off ended `SIGNOFF PASS beacon_cru: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, record`. The clock, area, scan-shift (8 of 8 chains), four-state and
  views checks passed.
- Setup +19.4 ps (func, SS) and hold +9.7 ps (FF, both modes) worst. The project's
  clock check reads `clk_q` insertion 414.8 ps at SS against 420 and `clk_q` skew
  76.2 ps against 80. The `clk_s` to `clk_h` pair is 43.0 ps against 80.
- The detailed router peaked at 78.0% of the machine's memory, against the 75% aimed
  at (open, see below).

## Release 1.6

Release 1.6 is commit 43dcf2d (`runs/release_1.6.rst`): commit d638fd7, from which run
r22 was made, plus the run's recorded figures in `runs/signoff.csv`. The release run,
`signoff run signoff/beacon_cru.toml --release` on r22's build from the checkout at
43dcf2d, ended `SIGNOFF PASS beacon_cru: 30 passed; not applicable: frozen, antenna,
rebuilt, levels`, with the lock, the project's fault and the record compared (21 min
on 12 cores). Its figures are the r22 column of the table below, and
its views come from the same `make signoff`. The command that made it:

    make signoff SIGNOFF_ARGS=--record JOBS=12

Later commits change the README, documents and records, and no input of the flow or
of sign-off.

## Earlier releases

Release 1.5 (commit e5903af, `runs/release_1.5.rst`) is run r20, one `make signoff
SIGNOFF_ARGS=--record JOBS=12` in an empty build folder of a fresh clone of 1084217,
with no ECO. Its acquisition wraps each phase step alone, which release 1.6 fixes.

Release 1.4 (commit b66d0da, `runs/release_1.4.rst`) is run r18, one `make signoff
SIGNOFF_ARGS=--record JOBS=12` in an empty build folder of a fresh clone of ba74662, with
no ECO. Its tracker loses the acquired timing phase after about half of all releases of
the resets and acquisitions, which release 1.5 fixes.

Release 1.3 (commit 75d5ac3, `runs/release_1.3.rst`) has release 1.4's RTL. It is run r17 and
a hold ECO that swapped one register to its slower threshold-voltage twin, made in
four commands (`make flow-final`, `scripts/signoff_all.sh --record`, `make flow-eco
ECO_FIX=swap ECO_MODE=func ECO_HOLD_MARGIN=2` and `make signoff-eco`), since the ECO
decision of that time left a miss in both modes alone. Its tree stage numbered some
leaves by address, so r17 cannot be rebuilt exactly (see Repeatability).

Release 1.2 (commit 65a7dea, `runs/release_1.2.rst`) is run r16, one `make signoff
SIGNOFF_ARGS=--record JOBS=12` in an empty build folder of a fresh clone of 61bd4cd, with
no ECO. Its RTL has the three faults that release 1.3 fixes. Releases 1.0 to 1.4 have
the tracker fault that release 1.5 fixes, and releases 1.0 to 1.5 the acquisition fault
that release 1.6 fixes.

Release 1.1 (commit 5f73fa1, `runs/release_1.1.rst`) is run r14 and a hold ECO that
swapped one buffer, in three commands. A rebuild of it from a clean checkout gave the
same verdicts, with the signed-off figures up to 2.3 ps apart.

Release 1.0 (commit 00e4c90, `runs/release_1.0.rst`) is run r13. It was signed off with
the project's clock check missing `clk_q` insertion at SS by 3.8 ps.

## ECO scripts kept from release 1.2

The window parity fix was first made as a functional ECO on release 1.2's routed
database. Release 1.3 lays it out from the mended RTL instead, so that ECO is no
longer part of the build or of CI. Its patches and configurations (`eco/`), its
netlist, routing and check scripts (`flow/eco_parity.tcl`, `flow/eco_parity_grt.tcl`,
`flow/eco_parity_route.tcl`, `flow/eco_parity_check.tcl`, `flow/eco_cones.py`,
`flow/eco_netlists.tcl`, `flow/eco_equiv.tcl`) and its sign-off configuration
(`signoff/beacon_cru_eco.toml`) stay in the tree. They run at commit 3bf59aa, whose
`make flow-eco-parity ECO_FROM=base` and `make signoff-parity` drive them; their
record is `runs/eco_parity.rst`. The hold ECO (`flow/eco_swap.tcl`, `flow/eco.tcl`)
is still part of `make signoff`.

## Repeatability

On this machine a run repeats exactly at the pinned thread counts through global
routing: r14 and r16 wrote the same synthesis and placement databases, and r14 and
trial r15 the same global-route database (the SHA-1 of each stage's database is in
the stage table of `scripts/run_stages.py`). The detailed router's first pass repeats
on the same input at 8 and at 12 threads (trial r15's global route: 36,442 violations
and 549,973 um of wire both times). The one rebuild on another machine of the same
kind (release 1.1) repeated synthesis through global route by every figure but routed
other wires, and moved the signed-off figures by up to 2.3 ps. Its databases'
checksums were not kept, so whether the router's input already differed there is not
known. The clock margins of release 1.2 are judged with that 2.3 ps spread in mind.

Up to commit 88c2e7e the tree stage numbered the crossing registers' own leaves
(`clkbuf_late_*`, `clkbuf_early_*`, `clkbuf_delayed_*` in `flow/post_cts.tcl`) in the
order of their handles' text, which is an address. A first start of run r18 from the
same flow inputs as r17 wrote r17's placement database byte for byte, and a tree with
the same figures whose leaves were numbered otherwise. Its global route then differed
(1,140,904 vias against 1,140,774), so r17 cannot be rebuilt exactly. The leaves are now
numbered in pin-name order, and the tree stage repeated exactly: a second run of it on
r18's placement wrote the same `4_1_cts.odb` (MD5 5cb48993). This numbering is a likely
cause of the release 1.1 rebuild's other wires, but that was not shown. Against r17, run
r18 moved the clock figures by up to 2.2 ps (the h-to-q pair at FF) and hold on r17's
worst path from -1.0 to +0.07 ps.

Runs r19 and r20 built the same flow inputs from two clean checkouts (r20 with CI
running beside its synthesis and placement). Every stage database had the same SHA-1 in
both, except the two global-route databases, whose logs agree line for line but whose
files differ (r20's `5_1_grt.odb` is 12 bytes shorter). The detailed router then wrote
the same `5_2_route.odb` (SHA-1 a25516ee351be8a0d4b2), and every sign-off and project
figure that does not come from the bench was the same. Where the global-route databases
differ was not read.

Runs r21 and r22 started from the same flow inputs in two clean checkouts, and both
wrote the same placement with its pins (`3_2_place_iop.odb`, SHA-1 28ef0cca). r21 was
stopped during detailed placement, so r22's later stages were not repeated.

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

The CI run of commit d638fd7 passed 12 of 12 steps in 1,175 s (19.6 min) from a clean
checkout with an empty HOME, beside the synthesis and placement of run r22 on the same
machine. Its step times:

| lane | steps | threads | measured |
|---|---|---|---|
| flow | synthesis, floorplan, placement | 8 | 1,070 s |
| flow | placement checks, beside the scan shift | 11 | 99 s |
| flow | scan shift | 4 | 105 s |
| sources | lock, design, bench, coverage, mutants | 3 | 415 s |
| unit | seven unit tests, four-state run | 4 | 30 s |
| all | | 15 | 1,175 s, set by the flow lane |

The flow lane sets the length of the run, and it is within the 20 minutes aimed at by
less than a minute. The CI run of commit 7e61e95, with the machine otherwise idle,
passed 12 of 12 steps in 1,136 s from a clean checkout with an empty HOME (flow to
placement 1,023 s, placement checks 102 s, scan shift 113 s, sources 414 s, unit lane
29 s).

Other targets: `make flow-cts`, `make flow-route`, `make flow-final` (each builds the
stages before it), `make cts-trial` (a clock tree without repair, with its clock
figures) and `make cts-trial-grt` (the same figures on a global route of that tree),
`make -f flow/flow.mk clock-check area-check`, `make -f flow/flow.mk clock-leaves
CLOCK_SPEF_DIR=build/signoff/beacon_cru/parasitics` (one clock's leaves by their latest
sink at SS, with what-if sizes in `CLOCK_LEAVES_SWAPS`), `make coverage`,
`make scan-shift`, and `make signoff`, which builds everything from a clean checkout
to GDS and runs `scripts/signoff_all.sh`: the `signoff` command, then the project's
clock, area, scan-shift (on the final database) and four-state checks, and the views.
Synthesis, placement and the tree run on 8 threads, routing and the final stage on
12 (see Repeatability). Checks and trials write their logs to `build/analysis/logs`,
outside the flow's stage logs.

After `make signoff`, `make flow-eco` repairs hold on the final database with
sign-off's parasitics, into the variant `eco`, and `make signoff-eco` signs that
variant off the same way. `ECO_FIX=swap` (`flow/eco_swap.tcl`) gives the buffers on
each failing path, and then its launching register, their slower threshold-voltage
twins, which have the same layout, and changes no wire; `ECO_FIX=route`
(`flow/eco.tcl`, the default) inserts buffers and routes them. `make eco-swap-probe
ECO_SWAP_PROBE="INSTANCE MASTER ..."` prints what the swap's wiring check says of
given pairs and changes nothing. `make signoff` runs `make signoff-hold-eco` by itself
when sign-off fails, and that target goes on to `make flow-eco ECO_FIX=swap` and
`make signoff-eco` only when `scripts/eco_needed.py` finds that hold alone failed,
in one mode or in both at the same corner and endpoint, and no project check failed
(its cases are in `tests/cases/eco_decision`). A miss in both modes gets the ECO in
functional mode, which times the launch behind a clock gate that shift mode's timer
in the ECO does not see. That ECO aims at 2 ps of hold (`SIGNOFF_ECO_HOLD_MARGIN`),
and the base's report is kept as `build/signoff/base_report.json`.

## Targets and results

Figures of run r22 (release 1.6, `runs/signoff_r22.rst`) and of run r20 (release 1.5,
`runs/signoff_r20.rst`), each one `make signoff SIGNOFF_ARGS=--record JOBS=12` in an
empty build folder of a fresh clone (of d638fd7 and of 1084217). Sign-off times the
layout at SS (0.63 V, 100 C), TT and FF with its own extraction and 5% derates.

| target | limit | r22, release 1.6 | r20, release 1.5 |
|---|---|---|---|
| setup, both modes, SS/TT/FF | no negative slack | +19.4 ps worst (func, SS) | +32.0 ps worst (func, SS) |
| hold, both modes, SS/TT/FF | no negative slack | +9.7 ps worst (FF, func and shift) | +10.6 ps worst (FF, func and shift) |
| clk_s insertion, skew | 350 ps, 80 ps | 288.6, 57.3 ps at SS; 195.8, 35.6 at FF | 278.6, 54.3 ps at SS; 186.3, 31.4 at FF |
| clk_h insertion, skew | 420 ps, 80 ps | 375.3, 67.2 ps at SS; 235.0, 42.7 at FF | 369.7, 62.1 ps at SS; 232.5, 40.7 at FF |
| clk_q insertion, skew | 420 ps, 80 ps | 414.8, 76.2 ps at SS; 270.5, 50.3 at FF | 416.7, 69.0 ps at SS; 279.3, 58.2 at FF |
| crossing pairs | within 80 ps | s to h 43.0, h to q 46.1, q to h 36.7 ps at SS | s to h 75.5, h to q 22.2, q to h 7.3 ps at SS |
| clock-pin slew at TT | 60 ps | 51.3 ps | 51.4 ps |
| slew, capacitance | Liberty and SDC limits | slew 277.4 ps at SS, 274.0 at FF, against 320; 13.61 fF against 23.04 | slew 280.6 ps at SS, 279.6 at FF, against 320; 15.98 fF against 23.04 |
| static IR drop | 3% per rail | 1.74% VDD, 1.56% VSS (12.2 mV, an estimate) | 1.74% VDD, 1.57% VSS (12.2 mV, an estimate) |
| routing, DRC, LVS | clean | clean | clean |
| equivalence, RTL match, crossings | proved | pass | pass |
| gate-level bench | every run | 24 of 24 | 24 of 24 |
| power at TT, workload | | 64.0 mW (an estimate, evenly spaced workload comb) | 63.5 mW (an estimate) |
| update interval | at most 128 clk_q cycles | 128 | 128 |
| loop latency | at most 400 clk_q cycles | 209 | 209 |
| outline | 4.5:1, long edges east-west | 421.578 x 93.69 um die (4.500), 39,498 um2 | the same |
| cell area | | 18,129 um2 | 18,387 um2 |
| utilization | 54% | 54.5% | 55.2% |
| SLVT share | at most 28% of cells | 11.2% | 11.0% |
| cells | plan 52,000 (sign-off bar 156,000 synthesized) | 131,504 synthesized | 133,864 synthesized |
| coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 | 99.7%, 99.1%; 29 of 30, 17 of 20 | 99.7%, 99.1%; 29 of 30, 17 of 20 |
| scan shift, every chain | pass | 8 of 8 | 8 of 8 |
| detailed-route memory | aim: 75% of the machine | 36.8 GB, 78.0% (miss) | 37.1 GB, 78.7% (miss) |

Clock figures are from `scripts/clock_check.tcl` on the final database with
sign-off's own extraction (SS.spef and FF.spef), counted from the `clk_s` pin. The
update interval and loop latency come from the bench's `+test=workload`, and the
area, utilization and SLVT share from `scripts/area_check.py`. The bench's 12 runs pass
on the RTL and on both netlists, and they catch 29 of 30 drawn mutants and 17 of 20 in
control logic (`doc/units/verification.rst`).

## Closed and open

Closed: the full RTL at N = 256 with its bit-exact model, the unit tests and the
top-level bench, coverage and mutants in CI; the constraints for both modes; the flow
to GDS with scan chains, clock gates, the floorplan, the power grid and own
clock-tree hooks; static IR drop, clock root, static control nets (each missed in run
r7, each passing since r9), clock-pin slew at TT (missed in r9, passing since r10);
slew on every net (missed in r8 and r12, passing since r13); `SIGNOFF PASS` in run r13
from a clean checkout (the misses of runs r7 to r12 are listed in their records); RTL
freeze and the frozen outline; releases 1.0 and 1.1; `clk_q` insertion and every other
clock figure of the project's clock check (missed from r8 to r13, passing since r14);
hold in shift mode at FF (missed in r14 by 3.0 ps, met at its cause in r16); release
1.2 from one `make signoff` of a clean checkout, with every sign-off and project check
passing; the ECO stage's route mode read on r12's database (the 232 violations were
markers of a stopped first try that a second route in the same session kept, and the
stage now runs one route a session and stops on a reported violation,
`runs/eco_route_r12.rst`); the DCO correction's sign, whole register reads during an
update and the window parity, each with a bench run that fails on the RTL before its
fix, laid out and signed off in release 1.3; release 1.4 from one `make signoff` of a
clean checkout of the mended RTL, with a bench that also checks the register table's
edges for every gain, shift, scale and base; the tracker's loss of the acquired timing
phase to a half turn common to all pilots, after releases of the resets and after
acquisitions of the eight-bin comb, with two bench parts that fail on the RTL before
its fix, laid out and signed off in release 1.5 from one `make signoff` of a clean
checkout; acquisition's false lock at the edge of its range, with every phase step
now wrapped against the window's first and a pilot table that requires evenly spaced
pilots, with a bench part that fails on the RTL before its fix, laid out and signed off
in release 1.6 from one `make signoff` of a clean checkout.

Open:

- the clock margins of release 1.6: the `clk_q` skew 3.8 ps inside its 80 ps limit at
  SS (69.0 ps in r20) and `clk_q` insertion 5.2 ps inside its 420 ps budget;
- a pilot bank whose bins are not evenly spaced breaks the interface's pilot table
  rule, and the hardware does not detect it; the tracker then acquires a false timing
  phase at most phases;
- the hold swap ECO times shift mode with the platform's Liberty, in which a clock
  gate whose test enable is held passes no edge, so it cannot see shift-mode hold
  behind a gate. `make signoff` runs it in functional mode for a miss in both modes
  for that reason. Its path in `make signoff` has not run on a real failure. Release
  1.1's swap to HB2xp67 passed a sign-off whose DRC sampled 86 of 430 windows; on
  r17 that cell broke rule M1.W.1, and whether release 1.1's did was not read;
- `flow-route` runs the global-route hold pass on every call, so a second `make
  signoff` on a built tree routes again;
- the detailed router's memory: 78.0% of the machine in r22 (r20: 78.7%) against the
  75% aimed at.
  Its peak is the per-worker DRC model and routing grid that it keeps for a quarter of
  the die until that batch of workers ends, and its thread count does not change it
  (8 threads: 76.0%, 1.85 times as long). The router has no setting for the batch; the
  levers left change the design and were not tried (`runs/signoff_r16.rst`, Router
  memory);
- the 20 ps margin aimed at on the `clk_q` insertion (5.2 ps inside in r22) and on the
  `clk_h` and `clk_q` skews (12.8 and 3.8 ps inside); the other insertions, the `clk_s`
  skew and the pairs have it. A
  rebuild moved these figures by up to 2.3 ps;
- a detailed route that differed on a rebuild on another machine of the same kind; the
  tree's leaf numbering by address is a likely cause, not shown (see Repeatability);
- the hold ECO's route mode (`flow/eco.tcl`, `ECO_FIX=route`), whose fixes have not
  been run on a database.
