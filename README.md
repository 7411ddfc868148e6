# beacon_cru

`beacon_cru` recovers the central unit's reference clock from a comb of 32 pilot tones
in the IF of an analog-fronthaul remote unit, and steers the sample PLL (a 32-bit DCO
word) and four LO synthesizers (32-bit frequency words) once every 128 `clk_q` cycles.
It is one flat block on ASAP7, built with OpenROAD-flow-scripts, at a 1228.8 MHz
sample clock with on-block divide-by-2 and divide-by-4 clocks, with eight SRAM macros.

The specification is `doc/specification.rst`, the port and register behaviour
`doc/interface.rst`, and the review of the plan `doc/design_review.rst`.

## Status

Not signed off. See the table below and `signoff/pending`.

## Required tools

- `signoff` (the sign-off command of this machine, version 1.6d): the project's sign-off.
  Only `SIGNOFF PASS` from it counts as signed off.
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with
  `read_slang`, Verilator 5, Icarus Verilog 13, KLayout, Python 3 with NumPy.

## Test

CI runs `.ci/run`, which runs:

    make ci

That is the unit tests, `signoff run signoff/beacon_cru.toml --only lock,design,bench,mutants`,
the flow through global placement, `signoff run --early` on the placed database, and
the floorplan and scan check.

## Layout

## Targets and results
