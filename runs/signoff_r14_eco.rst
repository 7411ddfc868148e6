Run r14 ECO
===========

Run r14 ECO is the hold ECO stage on run r14's final database, then the
sign-off of its variant. Run r14 (``runs/signoff_r14.rst``) had ended
``SIGNOFF FAIL`` on one endpoint: hold in shift mode at FF, -3.0 ps from
``scan_in[4]`` to the scan input of
``u_pilot_extractor.u_cordic.stage_y[7][0]``. Both steps ran in r14's build
folder, on commit 4bd9c2e::

   make flow-eco ECO_FIX=swap ECO_MODE=shift
   make signoff-eco SIGNOFF_ARGS=--record JOBS=12

The sign-off of the ECO variant passed every item of every check. Its only
failure was that the pending row for the miss was still listed
(``nothing fails under the pending row ... remove the row``); the row was
then taken out (commit 5f73fa1).

The miss
--------

Read again in OpenSTA on r14's final database, with sign-off's own
constraints for shift mode at FF (as sign-off wrote them out) and its FF
extraction, the path gave sign-off's figure to the tenth of a picosecond::

   0.2340   input external delay (reference register's clock)
   0.2506 v scan_in[4] (in)
   0.2807 v hold19829/Y (BUFx2_ASAP7_75t_R)
   0.2926 v u_pilot_extractor.u_cordic.stage_y[7][0]$_DFF_P_/SI
   0.2828   capturing register's clock, then 8 ps uncertainty, 4.8 ps hold
  -0.0030   slack (VIOLATED)

The data path is one RVT hold buffer, already the slowest threshold voltage
that the flow uses. At SS and TT the same endpoint passed (+12.2 and
+6.2 ps).

Why a swap and not new buffers
------------------------------

The ECO stage that inserts buffers routes them with the detailed router on
the whole routed database. On r12's database that took 1 h 54 min, peaked at
44.6 GB (94% of the machine) and ended with 232 violations that 61 passes
did not change (``runs/signoff_r12.rst``). The ASAP7 hold buffer HB2xp67 has
BUFx2's outline (0.27 x 0.27 um), and both its pins cover the points where
r14's vias land on BUFx2's pins: the input via at (27, 81) nm on the
input's vertical bar, the output via at (243, 45) nm on the output's
vertical bar, which both cells share. A swap in place therefore needs no new
wire.

``flow/eco_swap.tcl`` (``make flow-eco ECO_FIX=swap``) does that for every
hold endpoint under the margin (8 ps):

- It loads the fast corner's libraries alone, sign-off's constraints of the
  mode at FF as sign-off wrote them out (``timing/shift/FF/effective.sdc``)
  and sign-off's FF extraction.
- On each failing path, nearest the endpoint first, it takes each buffer
  that drives the path alone and has at least 200 ps of setup slack at FF.
  It tries the same cell at a slower threshold voltage, then, for BUFx2,
  HB2xp67 (RVT), and keeps a swap only if the endpoint's hold slack grows.
- A wiring check refuses a swap unless the new cell has the same outline,
  every via that joins a pin inside the cell lands on the new cell's pin,
  no such via touches the new cell's first-metal obstructions, and no
  first-metal wire crosses the cell.
- The stage fails if any endpoint stays negative. Otherwise it writes the
  fill stage's database of the ``eco`` variant, and the stock final report
  and GDS follow. The router is not run.

Reading the flow's own shift constraints with the flow's clock-gate
handling in place of sign-off's written-out constraints, the first try of
the stage found no endpoint under the margin (worst hold +9.2 ps): that
session measured the shift inputs' reference register without
parasitics, so it chose a different register (below). The stage was
stopped before its final report, and the stage now reads sign-off's
constraints.

The stage's log::

   worst slack min -3.02
   [INFO FLW-0850] ECO swap: 1 endpoints under the hold margin of 8 ps.
   [INFO FLW-0854] ECO swap: hold19829 BUFx2_ASAP7_75t_R to HB2xp67_ASAP7_75t_R, hold at u_pilot_extractor.u_cordic.stage_y[7][0]$_DFF_P_/SI -3.0 to 39.5 ps, output slew 126.9 ps at FF.
   worst slack min 9.22
   [INFO FLW-0855] ECO swap: 1 cells swapped.

The swap took 96 s and 1.8 GB, the final report 9.5 min and 5.3 GB, and the
GDS merge 28 s.

The wiring check fails on bad input
-----------------------------------

``make eco-swap-probe`` runs the wiring check on given pairs and changes
nothing. On r14's database::

   make eco-swap-probe ECO_SWAP_PROBE="hold16376 HB2xp67_ASAP7_75t_R hold19829 HB1xp67_ASAP7_75t_R hold19829 HB2xp67_ASAP7_75t_R"
   [INFO FLW-0853] ECO swap probe: hold16376 to HB2xp67_ASAP7_75t_R: refused, via of net16365 at (317997, 50805) off pin Y
   [INFO FLW-0853] ECO swap probe: hold19829 to HB1xp67_ASAP7_75t_R: refused, outline 216x270 against 270x270
   [INFO FLW-0853] ECO swap probe: hold19829 to HB2xp67_ASAP7_75t_R: allowed

``hold16376`` is a BUFx2 whose output via lands on the part of BUFx2's
output pin, at 153 nm from the cell's edge, that HB2xp67's pin does not
have. It was found by a scan of r14's BUFx2 cells for such a via.

Before the stage ran, a scan of every net's wires over ``hold19829`` found
no first-metal wire or first via of another net there.

What the swap costs
-------------------

Read in OpenSTA the same way before the stage, at each corner of shift mode
and at SS and FF of functional mode, with the swap made in the session:

.. list-table::
   :header-rows: 1

   * - corner, mode
     - hold slack before, after (ps)
     - slew at the SI pin after (ps)
   * - FF, shift
     - -3.0, +39.5
     - 131.9
   * - TT, shift
     - +6.2, +61.9
     - 188.1
   * - SS, shift
     - +12.2, +94.6
     - 296.5
   * - FF and SS, func
     - +21.5 and +51.5, +64.0 and +134.0
     - as in shift

Setup through the cell keeps over 2.5 ns in both modes (shift 6.39 ns at SS;
the scan input's budget is 3 ns of the 10 ns shift cycle). The slew at the
SI pin, 296.5 ps at SS against the 320 ps limit, is the run's worst slew;
r14's was 273.3 ps.

Sign-off
--------

``make signoff-eco SIGNOFF_ARGS=--record JOBS=12``::

   SIGNOFF FAIL beacon_cru (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, record
   FAIL  slack        42 of 43 items passed, 646 s
           fail pending/hold/shift/FF: nothing fails under the pending row beacon_cru:slack:hold/shift/FF: remove the row

Every timing item passed:

- setup +23.5 ps worst (func, SS), as in r14;
- hold +9.2 ps worst at FF in both modes
  (``u_halfband3.new_history[1][142]`` to ``[1][126]``, a functional
  path), +20.0 ps at TT and +25.8 ps in shift at SS;
- the former miss now at +39.5 ps;
- slew 296.5 ps worst at SS (the swapped cell's SI pin), capacitance
  12.6 fF against 23.04, clock-pin slew at TT 49.78 ps;
- IR drop 1.73% on VDD and 1.56% on VSS, routing and DRC clean, LVS,
  equivalence, RTL match, crossings, the bench (16 items, the staggered
  reset run among them) and the gate-level bench (24 items) pass.

The DRC deck ran on 86 of the die's 430 windows; whether one held the
swapped cell was not read. The routing check, which holds the technology
LEF's rules and looks for opens and shorts on every net, passed.

Figures: cell area 18,025 um2, wire 545,253 um, utilization 54.3%, power at
TT on the workload 63.4 mW (an estimate), as in r14. The run recorded its
figures in ``runs/signoff.csv``.

Project checks
--------------

- Clock check: the same as r14, since the clock tree is unchanged:
  ``clk_q`` insertion 416.8 ps at SS against 420, skew 67.0 ps; every
  insertion, skew and crossing pair passes at SS and FF.
- Area check: utilization 54.3%, outline 4.500:1, SLVT share 9.6%.
- Scan shift: all eight chains pass on the ECO's netlist, chain 4 (through
  the swapped cell) among them (344 s).
- Four-state run: pass.
- Views: ``make views`` ran on the ECO's final database and passed every
  check. The GDS, the netlist and both SPEF files equal their sources, the
  LEF reads back with 254 pins, the four standalone SDCs time the same
  endpoints as sign-off's constraints (27,480 setup, 27,470 or 27,468 hold)
  with no slack difference above 0.0000 ps, the models agree with flat port
  timing within 0.001 ps on 134 input and 356 output port edges at SS and
  FF, and the pin table equals ``doc/pin_order.csv``. The model's ``clk_q``
  insertion runs from 298.0 to 414.7 ps at SS, as in r14. ``make
  views-faults`` on these views then failed each view check on its bad
  input (48 endpoints of the bad SDC 5.000 ps off, ``cfg_data[0]`` setup
  5.000 ps off flat timing, the missing SPEF and report) and passed.

The gap between the flow and sign-off
-------------------------------------

The flow's shift hold repair, after the tree and with placement parasitics,
left this endpoint at +20.8 ps, against its margin of 18 ps; sign-off read
-3.0 ps. Read on r14's final database at FF with sign-off's constraints,
once with placement parasitics and once with sign-off's extraction (ps):

.. list-table::
   :header-rows: 1

   * - part of the path
     - placement parasitics
     - extraction
     - slack effect of the estimate
   * - reference register's clock
     - 258.8
     - 234.0
     -
   * - capturing register's clock
     - 314.4
     - 282.8
     -
   * - capture less reference
     - 55.6
     - 48.8
     - 6.8 against
   * - port, hold buffer and wire to SI
     - 83.4
     - 58.6
     - 24.8 for
   * - library hold time (slew at SI 77 against 54 ps)
     - 1.7
     - 4.8
     - 3.1 for
   * - slack
     - +18.1
     - -3.0
     - 21.1 for

The estimate puts 24.8 ps more into the data path than the extraction
does. The routed ``scan_in[4]`` runs on M4 and M6, with a 40 um M6 segment
from the port. Placement parasitics price every signal wire at the
platform's 32.3 ohm and 0.173 fF a micron, where sign-off's extraction
gives M6 11.9 ohm and 0.095 fF a micron (``runs/clock_tree.rst``). A fix in the flow would repair shift-mode
hold once more after global routing, with its layer-aware parasitics
(tried below).

The shift inputs' reference register was also read. The flow's shift
session reads the constraints before it estimates the wires, and there
chose ``u_halfband3.new_history[0][369]``; sign-off chose
``u_pilot_extractor.accumulator_i[15][3]``. With sign-off's extraction at
FF the two clocks arrive 1.3 ps apart (232.7 and 234.0 ps), so the choice
is not the cause. Reading the constraints after the estimate, tried on
r14's tree in a scratch copy of the stage, chose ``u_fft.bin_q_old[9]``
(229.5 ps at FF) and left the endpoint at +24.5 ps instead of +20.8; it was
not adopted.

A shift hold repair after global routing, tried
-----------------------------------------------

``flow/grt_shift_hold.tcl`` times shift mode on the global route's
parasitics, which assign each net its layers, and repairs hold there before
the detailed route. It runs in a session of its own on the global route's
database, routes it globally again with the stage's arguments, and reads the
shift constraints after the parasitics. It was run on a copy of r14's global
route database (``5_1_grt.odb``), in a scratch variant, on 8 threads:

- Report only: the shift inputs' budgets counted from
  ``u_fft.bin_q_new[9]``, and the worst shift hold endpoint was
  ``scan_in[4]`` to the CORDIC register's scan input at +6.4 ps. Sign-off
  read -3.0 ps on the routed layout and the placement estimate +18.1 ps, so
  global routing's parasitics come 9.4 ps nearer to sign-off than the
  placement estimate on this path, and are still optimistic.
- With an 18 ps margin, the flow's margin after the tree: 255 endpoints
  under the margin, 263 hold buffers, worst shift hold +17.9 ps and worst
  shift setup +168.6 ps afterwards on the global route's parasitics; the
  global routing before the repair had no overflow.

Neither of these databases was routed in detail or signed off, and
functional timing was not read after the repair. Trial r15
(``runs/trial_r15.rst``) then carried the pass through the detailed route
and a partial sign-off, and the flow now runs it by default
(``GRT_SHIFT_HOLD_MARGIN``).

Not run
-------

- No whole ``make signoff`` from a clean checkout includes the ECO stage:
  the signed-off layout is r14's ``make signoff`` followed by the two
  commands above.
- The route mode of the ECO stage (``ECO_FIX=route``) was not run on r14.
- The shift hold repair after global routing was tried here on r14's global
  route only (above); trial r15 routed and partly signed it off.
