ECO route on r12
================

The slew ECO on r12's final database added one buffer, ``load_slew22738``
(BUFx16f) at (61.9, 47.5) um, which splits ``net8952`` and drives 54 of its
67 loads through the new ``net22727``. The ECO stage's route then ended
after 64 passes with 232 violations at a 44.6 GB peak (the r12 record,
section Slew ECO on r12). This note reads why. No route was run for it. We
read the stage's log, its DRC report and memory samples, compared the nets
of the ECO's written database with r12's final database, and ran the
router's ``check_drc`` on both databases in read-only sessions (4 threads,
at most 4.6 GB).

What the router did
-------------------

The stage destroyed the wires of 59 nets. The first route stopped with
DRT-1231 on a flip-flop 140 um from the buffer. The stage then destroyed that
cell's five nets and called ``detailed_route`` again in the same session::

   [INFO FLW-0841] ECO: 1 new or moved cells, 20 cells beside them.
   [INFO FLW-0840] ECO: 1 cells added, 59 nets to route again.
       Completing 30% with 232 violations.
   [ERROR DRT-1231] Pin u_pilot_extractor.holding_i\[26\]\[6\]$_DFF_P_/SE does not have access point
   ...
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 232 violations.

The second call did not read the design again ("Reading design" appears
once in the log). It redid pin access for 4,735 pins only and started its
first pass with the 232 markers of the first try's stopped pass. From pass 3
on, every pass ended with those same 232, and passes 4 to 63 took no time::

   [INFO DRT-0199]   Number of violations = 232.
   [INFO DRT-0267] cpu time = 00:00:00, elapsed time = 00:00:00, memory = 43029.65 (MB), peak = 45629.79 (MB)

.. list-table:: Route of the r12 slew ECO, pass by pass
   :header-rows: 1

   * - try
     - step
     - violations reported
     - time (min)
     - router memory (GB)
   * - 1
     - pin access, 142,608 instances
     -
     - 13.3
     - 5.9
   * - 1
     - track assignment
     -
     - 1.1
     - 7.5
   * - 1
     - pass 0, stopped after 40%
     - 0 at 20%, 232 at 30% and 40%
     - 10.7
     - 42.8 at 30%
   * - 2
     - pin access, 4,735 pins
     -
     - 16.3
     - 23.1
   * - 2
     - pass 0
     - 1,010
     - 28.7
     - 42.5 (peak 45.0)
   * - 2
     - pass 1
     - 431
     - 26.0
     - 43.1 (peak 45.6)
   * - 2
     - pass 2, pass 3
     - 378, 232
     - 2.3, 2.2
     - 43.0
   * - 2
     - passes 4 to 63
     - 232 each
     - 0.0 each
     - 43.0

Less the 232 inherited markers, the second try's own count was 778, 199, 146
and 0 after passes 0 to 3. By that reading the route was clean after pass 3,
and the written database agrees:

- In 13 boxes that cover all 232 markers, ``check_drc`` lists 53 items on the
  ECO's database and the same items on r12's final database, which sign-off
  passed. None lies at a reported marker. The base shows one more (a minimum
  width on ``_000569_``) that the ECO's rerouting removed.
- In 74 tiles of 10 x 10 um that cover every wire that differs between the
  two databases, ``check_drc`` lists 112 items on the ECO and 114 on the base.
  All 112 are in the base as well.
- For 65 of the 84 shorts in the report, one of the two named nets has no
  wire on that layer within 40 nm of the marker.
- As a positive check, ``check_drc`` reports an M1 short once the new buffer
  is shifted by three sites in memory.

Where the 232 markers lay
-------------------------

They describe the first try's partial route at the time it stopped, not the
result. They show where the edit created work:

.. list-table:: Markers by rule and layer
   :header-rows: 1

   * - rule
     - M1
     - M2
     - M3
     - M4
     - V2, V3
   * - short
     -
     - 40
     - 43
     - 1
     - 2
   * - end-of-line keep-out
     -
     - 57
     - 24
     - 3
     -
   * - metal spacing
     - 15
     - 28
     - 8
     -
     -
   * - end-of-line spacing
     -
     - 7
     - 3
     -
     -
   * - cut spacing
     -
     -
     -
     -
     - 1

- 182 lie within 20 um of the new buffer, and 170 in the band from y = 40 to
  50 um. The spread from x = 39.5 to 303.5 um follows long nets and clock
  trunks. 20 lie within 8 um of the pin edge of the tracker's history macros
  (x = 36.7 um).
- 178 name one of the 57 nets whose wires were destroyed only because their
  cell lay within 1 um of the buffer. ``net8791`` (54 pins) is named in 27 of
  them. Another 17 name ``net8952`` or ``net22727``, and 37 name neither.
- 38 are metal spacings against VDD or VSS on M1 to M3. In 34 of them the
  partner is a clock net (the gated clock roots of the holdover, Kalman and
  fit units, ``clk_s_core``, ``clk_q``, ``clknet_1_0_0_clk_h``). The 18
  markers east of x = 100 um all name a clock net, 16 of them against a rail.

Comparing the DEF of both databases, 132 nets changed their geometry. These
are the 2 edited nets, 51 of the 57 neighbour nets, 4 of the 5 nets cleared
after DRT-1231, and 75 nets that the stage never touched. 29 of those 75
are clock tree nets, from the ``clk_s`` root at x = 214 um to the ``clk_h``
trunk at x = 375 um. Sign-off was not run on them.

Memory
------

The router reads every existing wire (5.9 GB after pin access, against 2.0 GB
in r12's full route). It then treats the die as a full route does. Track
assignment covered 561,941 vertical and 375,154 horizontal wires (full route:
561,941 and 375,157), and passes 0 and 1 took 28.7 and 26.0 min (full route:
22.8 and 22.7). Resident memory climbed from 7.5 to 42.8 GB within the first
30% of the first try's pass 0. The size of the edit did not matter, and one
buffer cost more memory than r12's full route (41.1 GB). The retry added to
it. It began its pin access at 22.6 GB resident, against 5.8 GB for the first try,
and set the peak of 44.6 GB.

Cause in the ECO stage
----------------------

- The retry ran ``detailed_route`` a second time in the same session
  (commit f0276ed). The router kept the stopped pass's routing and markers.
  Because of those markers, the route reported 232 violations that it never
  revisited. The retry also raised the memory floor.
- The neighbour rule (commit 3d9b998) destroyed the wires of every cell
  within 1 um of a change. For one buffer that meant 57 extra nets. The rule
  was aimed at r11's DRT-1231, but that pin lay 200 um from r11's changes
  (the r12 record, section Finding on r11's ECO). On r12 it lay 140 um away.
- The stage did not read the route's result. It placed fill and wrote
  ``6_1_fill.odb`` over 232 reported violations.
- We found no part for the rest of the sequence. Legalisation moved only the
  new buffer, by 0.9 um. Fill was removed before the edit and placed after
  the route. The route used the flow's 64 passes. The router read 1,182,179
  guides, against 1,182,190 in the full route, so the destroyed nets were
  routed again on their old guides.

Fix
---

Four commits change ``flow/eco.tcl``:

1. ``detailed_route`` runs once per session. On DRT-1231 the stage stops,
   names the pins and gives the command for the next run
   (``ECO_CLEAR_FROM_LOG`` set to this log). That run destroys the wires on
   each named cell before its route. Pins cleared in one run are logged, so
   a third run keeps them. ``ECO_ROUTE_TRIES`` in ``flow/flow.mk`` is no
   longer read.
2. The stage stops when the route's DRC report lists a violation. It first
   writes the routed database as ``6_0_eco_route.odb`` for inspection.
3. A cell whose master changed counts as changed. It is no longer locked in
   legalisation, and its nets are routed again.
4. Only nets whose pins changed, and the nets of new, moved or resized cells,
   are routed again. On r12 that is ``net8952`` and ``net22727``.

.. list-table:: The r12 slew ECO as run, and the same edit with the fix (expected, not run)
   :header-rows: 1

   * - item
     - as run
     - with the fix
   * - nets whose wires are destroyed
     - 59, then 5 after DRT-1231
     - 2, plus the 5 on the DRT-1231 cell when ``ECO_CLEAR_FROM_LOG`` names r12's log
   * - ``detailed_route`` calls in the session
     - 2
     - 1
   * - pin access runs
     - 2 (13.3 and 16.3 min)
     - 1
   * - violations reported at the end
     - 232, none in the database
     - the router's own count. The stage fails on any
   * - database with reported violations
     - written as ``6_1_fill.odb``
     - written only as ``6_0_eco_route.odb``, and the stage fails
   * - peak memory
     - 44.6 GB
     - not measured. The whole-die passes remain

We checked the new selection on r12's final database in a read-only session.
A synthetic buffer on ``net8952`` took 50 of its loads, and one buffer was
resized in place. The stage selected both cells and the four nets on them.
Recording the database took 13 s, and the selection with legalisation 15 s.

The fix does not bring the memory down. This router walks the whole die in
its first two passes, however small the edit. Since r14, routing and the ECO
stage run under jemalloc, which lowered the peak of a full route's first pass
from 40.4 to 37.6 GB (the r14 record). To route an ECO in a fraction of that,
we expect to route the changed nets alone in a scratch session, with every
other net's wiring held as special wiring. That is not built.

Not checked
-----------

- No route ran with the fixed stage, so the right-hand column is expected
  from the script, not measured.
- ``check_drc`` is not the router's final check. On r12's signed-off
  database it lists 114 items in the tiles read, so we compared it against
  the base rather than against zero. Only the marker boxes and the tiles with
  changed wires were checked, not the whole die.
- The router's source was not read. That the second call kept the markers
  but no longer found them in its regions is our reading of the log.
- Why the router finds no access point on that flip-flop's SE pin was not
  read.
- The 29 moved clock nets were not timed, and neither the clock check nor
  sign-off was run on the ECO's database.
