Run r12
=======

Run r12 is one ``make signoff SIGNOFF_ARGS=--record JOBS=12`` in an empty
build folder, from a fresh clone of commit 9514dd1; every stage of the flow
and sign-off ran on that commit. Synthesis to the tree ran on 8 threads,
routing and the final stage on 12.

Change from r11
---------------

- The shift-mode hold repair after the tree holds ``scan_en`` at the 13,418
  scan flip-flops' SE pins instead of at the port (``flow/gate_case.tcl``,
  commit aef2065), so that the clock gates pass ``scan_clk`` and every
  register clock pin has an arrival in that session. r11's 30 ps hold margin
  on the shift inputs is taken out again.
- Placement is the same as in r9 to r11 (equal ``3_place.odb``); the tree
  database differs from r11's, whose repair carried the port margin.

Flow
----

Stage figures from ``scripts/run_stages.py`` on the run's logs:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
     - result
   * - synthesis
     - 12.9 min
     - 1.0 GB
     - 130,971 cells
   * - floorplan and grid
     - 1.9 min
     - 1.3 GB
     -
   * - placement
     - 18.9 min
     - 2.3 GB
     - the same placement as r9 to r11
   * - clock tree and repair
     - 19.2 min
     - 3.7 GB
     - 8,137 hold buffers; the flow's worst setup +1.3 ps, hold +9.9 ps
   * - hold in shift mode
     - 3.6 min
     - 2.6 GB
     - -27.4 ps before repair, 2,572 endpoints under the margins, 2,688 buffers, then +17.8 ps
   * - global route and repair
     - 14.6 min
     - 4.4 GB
     - no overflow, 17.3% of the resources; 9 slew buffers, 30 setup buffers, 171 hold buffers
   * - detailed route
     - 77.4 min
     - 41.1 GB (87%)
     - 35,925 violations after the first pass, none after the eighth
   * - final stage and GDS
     - 12.7 min
     - 5.1 GB
     -

The flow took 2 h 41 min. The shift-mode session now reads the path that
r10 and r11 missed: the repair starts at -27.4 ps (r11: -24.2 ps at the
same point with the fix applied by hand) and 2,572 endpoints under the
margins (r11: 2,337, with 1,837 register clock pins unclocked). The
detailed router held 41.1 GB, 87% of the machine; the 80% aim stays open.

A hold ECO test on r11's final database ran beside synthesis, placement and
the tree, with ``MALLOC_ARENA_MAX=2`` and 6 threads, to test whether the
router's memory comes from glibc's arenas. It was stopped in pin access
before the detailed route began: 40,000 of 80,767 pin groups after about
24 minutes, against all of them in 10 min 50 s for the same step on
8 threads without the setting (r11's ECO). The setting slows the router
several times over; its effect on memory was not measured.

Sign-off
--------

The verdict::

   SIGNOFF FAIL beacon_cru (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, record

``slack`` now passes in both modes at every corner. Hold in shift mode at
FF, which failed r10 and r11 on ``scan_in[2]``, reads +8.7 ps worst, as
does functional hold at FF. Setup +22.4 ps worst (func, SS).

``electrical`` fails on the slew of one net, in both modes::

   fail slew/func/SS: 37 pins over; worst _233592_/A2 0.3395 ns (at most 0.32), _233582_/A2 0.3394 ns (at most 0.32)
   fail slew/func/TT: 8 pins over; worst _233592_/A2 0.3283 ns (at most 0.32), _233582_/A2 0.3283 ns (at most 0.32)
   fail slew/func/FF: 30 pins over; worst _233592_/A2 0.335 ns (at most 0.32), _233582_/A2 0.335 ns (at most 0.32)

Every pin over the limit is a load of ``net8952``: 68 loads in the tracker's
holdover logic, driven by the placement repair buffer ``place8955``
(BUFx6f, LVT) across a 45 x 11 um box. It is the net that broke the limit
in r8 (then 0.3253 ns); r9 to r11 passed with the flow's 10% slew margin.
Read in OpenSTA on r12's final database with sign-off's SS extraction, the
driver's output slew is 142.5 ps and the far loads see 339.5 ps: the wire,
not the driver, makes the slew, and the flow's estimates before routing
put it under the margin. Swapping the driver to the SLVT flavour (same
layout) was tried in that session and left 8 pins over (327.9 ps), so the
fix has to split the net, which needs routing: the ECO stage below.

Every other check passes: clock-pin slew at TT 49.97 ps against 60; IR
drop 1.73% (12.1 mV, an estimate resting on the SRAMs' power figures); DRC
and routing clean; equivalence, crossings, LVS and the gate-level bench
(22 of 22). Cell area 18,036 um2, wire 546,625 um, 137,787 placed cells,
utilization 54.3%, power at TT on the workload 63.4 mW (an estimate).

Project checks
--------------

Clock check (``scripts/clock_check.tcl``, sign-off's SS and FF extraction,
counted from the ``clk_s`` pin), in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_s`` insertion, skew
     - ``clk_h`` insertion, skew
     - ``clk_q`` insertion, skew
     - pairs s to h, h to q, q to h
   * - SS
     - 279.8, 51.0
     - 374.4, 72.4
     - 420.7 (over by 0.7), 76.3
     - 46.3, 54.7, 35.3
   * - FF
     - 190.8, 32.2
     - 234.5, 44.2
     - 282.1, 60.7
     - 15.8, 49.4, 24.2
   * - limit
     - 350, 80
     - 420, 80
     - 420, 80
     - 80 each

``clk_q`` insertion at SS misses by 0.7 ps (r11: 3.5 ps); it stays open
after the three attempts of ``runs/clock_tree.rst``. The area check read
utilization 54.3%, outline 4.500:1 and SLVT share 9.6%, all passing. The
scan shift passed all eight chains (519 s). The four-state run passed.

Finding on r11's ECO
--------------------

The r11 record places the flip-flop that stopped the ECO's route
(``u_pilot_extractor.holding_i[26][6]$_DFF_P_``, DRT-1231 on its SE pin)
beside a new hold buffer. Read from r11's final database, it stands at
x = 206 um, and the repaired endpoint at x = 4.6 um: the pin is 200 um from
every change. The ECO's router works over the whole die in its first pass
(track assignment over 562,468 vertical wires, 41.8 GB), and stops on a
pin that no edit touched. The stage now catches DRT-1231, destroys the
wires of every net on the named cell, and routes again (commit f0276ed).

Slew ECO on r12
---------------

The ECO stage gained a slew repair (commit cfba7b5: ``repair_design`` with
the flow's 10% slew margin, before the hold repair; either repair is left
out by an empty margin). It ran on r12's final database with sign-off's SS
and FF parasitics of r12::

   make -f flow/flow.mk flow-eco ECO_MODE=func ECO_HOLD_MARGIN= ECO_SLEW_MARGIN=10 FLOW_ROUTE_CORES=10

The hold repair was left out, since r12's hold passes sign-off in both
modes. Its log::

   worst slack min 8.58
   worst slack max 22.43
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   [INFO FLW-0841] ECO: 1 new or moved cells, 20 cells beside them.
   [INFO FLW-0840] ECO: 1 cells added, 59 nets to route again.

The detailed route stopped at 30% of its first pass with the same message
as in r11's ECO, on the same pin, though r12's change lies elsewhere::

   [ERROR DRT-1231] Pin u_pilot_extractor.holding_i\[26\]\[6\]$_DFF_P_/SE does not have access point
   [INFO FLW-0842] ECO route try 1: wires of clknet_leaf_226_clk_q_regs destroyed, for u_pilot_extractor.holding_i\[26\]\[6\]$_DFF_P_/SE.
   [INFO FLW-0842] ECO route try 1: wires of net11510 destroyed, for u_pilot_extractor.holding_i\[26\]\[6\]$_DFF_P_/SE.

(with the flip-flop's D, QN and SI nets as well). The second try ran pin
access again (80,801 groups) and passed that point. Its passes, each
sweeping the whole die as in a full route for the first three::

   [INFO DRT-0199]   Number of violations = 1010.     (first pass)
   [INFO DRT-0199]   Number of violations = 431.      (first repair pass, 26 min)
   [INFO DRT-0199]   Number of violations = 232.      (64th pass)
   [INFO FLW-0843] ECO route done at try 2; 1 pins cleared after DRT-1231.
   Elapsed time: 1:53:53[h:]min:sec. CPU time: user 54994.85 sys 1332.29 (824%). Peak memory: 46724908KB.

The route ended with 232 violations that 61 passes did not change: 84
shorts, 84 end-of-line keep-outs, 51 metal spacings and 13 others, 132 of
them on M2 and 78 on M3, between x = 39 and 304 um. The nets named most are
routed nets of the tracker's holdover logic beside the new buffer
(``net8791`` in 27, the neighbouring 54-load net), the supply rails (38),
and clock nets of the gated holdover and Kalman registers. The first try
had already counted 232 violations at 30% of its pass, before any
repair. The new buffer is ``load_slew22738`` (BUFx16f) at (61.9, 47.5) um,
while the violations spread from x = 39 to 304 um along long nets (the
neighbouring 54-load net, a gated clock root, the rails); the destroyed
nets include the cleared flip-flop's clock leaf and its 50-load SE net
at x = 206 um. Which of the violating nets the stage had destroyed was not
listed. Their cause
was not read further: whether they come from the nets whose
wires the stage destroys after global routing's incremental end (routed
again on their old guides), or from the partial route of the first try.
The stage was stopped in the final report, so the ECO has no database for
sign-off and ``make signoff-eco`` was not run.

The stage peaked at 44.6 GB (46,724,908 kB), 94% of the machine, on 10
threads: more than the full route's 41.1 GB. Whether the 16 GB swap file
on /var/cache was touched was not logged; it was empty afterwards. The
whole stage took 1 h 54 min, against 2 h 41 min for the full flow from
synthesis.

``make flow-eco ECO_CLEAR_FROM_LOG=...`` (commit a12d7cd) now clears the
pins that an earlier ECO log names before the first route, which saves the
first try's pin access and partial pass.

The cause was read afterwards, without a new route, in the record ECO route
on r12. The 232 markers were those of the stopped first try, which the
second try in the same session kept. The written database shows none of
them.
