Sign-off of run r7
==================

Run r7 is the first whole pass: synthesis, scan, floorplan on the frozen
outline, placement, clock tree, global and detailed routing, the final stage
and GDS, then ``make signoff SIGNOFF_ARGS=--record`` (``scripts/signoff_all.sh``):
the ``signoff`` command in both modes at SS, TT and FF, and the project's own
checks. The flow ran from a clean build folder on the committed scripts (the
flow hooks of the commit that records this file's first version), synthesis
to the tree on 8 threads and routing and the final stage on 12.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - about 10 min
     - 130,979 cells, 18,981 um2 with the macros
   * - floorplan and placement
     - about 25 min
     - 53.2% of the core after the tree
   * - clock tree and repair
     - 13 min
     - 5,167 hold buffers; see ``clock_tree.rst``
   * - global route and repair
     - 15.5 min
     - no overflow, 16.9% of the resources; 215 hold and 22 setup buffers
   * - detailed route
     - 87 min (41.7 GB peak)
     - 36,706 violations after the first pass, none after the seventh
   * - final stage and GDS
     - about 17 min
     -

The flow's own final report read a static drop of 11.5% on VDD at SS with
default activity and its own feed points (158 mW); sign-off's figure below is
the one that counts.

Sign-off command
----------------

Checks that passed: lock, design, bench (15 items), coverage, mutants, size,
structure, placement, grid, equiv, crossings, macros, lvs, parasitics, corners,
gatesim (22 runs on the final netlist), power, exceptions, constrained, sdc,
drc (86 of the die's 430 windows; 49,581 markers in 19 rules that stock
blocks also break, not judged), routing. N/A: frozen (nothing frozen), rebuilt
(no view), antenna (the kit has no antenna rules).

Setup passed in both modes at SS, TT and FF; hold passed everywhere but in
shift at FF.

Misses, each in ``signoff/pending`` with its cause:

- electrical: slew on the ``test_mode`` port net, 0.427 ns at SS against 0.32
  on 12 pins. The flow holds ``test_mode`` at 0 by case analysis, so repair
  never buffered it, and the port drives 15 gates from x = 7.6 to 284 um.
- slack: hold in shift at FF, -6.5 ps from ``scan_in[4]`` to the SI pin of
  ``u_pilot_extractor.u_cordic.stage_y[6][2]``, 2 of 27,290 endpoints.
- clocks: ``clk_s`` drives the divider's six flip-flops with no tree between,
  and the 36 clock pins on the ``clk_s`` pin's own net reach 103.7 ps of slew
  at TT against 60.
- ir: static drop 5.83% on VDD and 5.13% on VSS against 3%, worst at the
  32x46 FFT macro (40.8 mV) with the 20 feed points a rail that the
  specification states; the worst standard cell lies near (288, 6) um at
  24.2 mV (3.5%).

``rtl`` passed in 45 minutes: 40,534 of 41,658 compare points proved, 1,124
(in the FFT's butterflies) over 20,000 random cycles. ``goals`` passed
(``bench_update_cycles`` 128 of at most 128, ``bench_loop_latency_cycles`` 209
of at most 400), and so did the fault planted in a copy (``faults``).

The verdict::

   SIGNOFF FAIL beacon_cru (not signed off): 25 passed; failed: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, record

The four failed checks were not in ``signoff/pending`` when they ran; they
were entered after, so the next run reads OPEN unless something else fails.
Figures, also in ``runs/signoff.csv``: setup slack +19.0 ps, hold slack -6.5
ps, cell area 17,613 um2 in a core of 38,389 um2, 536,631 um of signal wire,
62.7 mW at TT with the workload's activity, 54,960 timed endpoints.

Project checks
--------------

``scripts/signoff_all.sh`` then ran the project's checks on the final
database. ``scripts/clock_check.tcl`` there read OpenRCX's extraction; run
again with sign-off's own SS and FF parasitics (as ``make signoff`` now does),
it read, in ps from the ``clk_s`` pin:

.. list-table::
   :header-rows: 1

   * - corner
     - clk_s
     - clk_h
     - clk_q
     - skews s / h / q
     - s to h
     - h to q
     - q to h
   * - SS
     - 269.1
     - 349.3
     - 413.9
     - 43.4 / 64.9 / 63.6
     - 66.9
     - 70.2
     - 69.6
   * - FF
     - 190.5
     - 220.9
     - 270.2
     - 37.8 / 41.7 / 45.9
     - 33.9
     - 51.9
     - 46.8

Every insertion, skew and crossing pair meets its limit on the routed design;
the placement estimate after the tree had read 445.7 ps for ``clk_q``. The
area check read aspect 4.500, utilization 53.2% and SLVT 10.0%; the scan shift
passed all eight chains (two of 1,876 and 1,877 flops on ``clk_h``, five of
1,858 or 1,859 on ``clk_q``, 371 on ``clk_s``) in 422 s; the four-state run passed.
