Run r13
=======

Run r13 is one ``make signoff SIGNOFF_ARGS=--record JOBS=12`` in an empty
build folder, from a fresh clone of commit 00e4c90; every stage of the flow
and sign-off ran on that commit. Synthesis to the tree ran on 8 threads,
routing and the final stage on 12. It ended ``SIGNOFF PASS``.

Change from r12
---------------

One change, to the repair after global route (``flow/grt_pre.tcl``, commit
00e4c90): it aims 20% under the Liberty slew limit, where the stages before
it keep 10%.

Cause, read on r12's databases in two OpenROAD sessions:

- r12's ``4_cts.odb`` routed globally as the flow does, with
  ``estimate_parasitics -global_routing``: ``net8952`` (the BUFx6f
  placement repair buffer ``place8955`` and 67 loads) read 25.5 fF of wire
  and a worst slew of 284.3 ps at SS, under the 288 ps that a 10% margin
  repairs, so the stage left it alone.
- r12's ``6_final.odb`` with sign-off's SS and FF extraction: the same net
  read 25.1 fF of wire and 339.5 ps, against 320.

The wire's capacitance agrees within 2%; the slew is 1.194 times the
estimate, so the estimate reads the wire's resistance low. A net is safe
only if repaired below 320 / 1.194 = 268 ps on the estimate, a margin of
16.2% at least; 20% leaves room for nets whose ratio is higher. On r12's
tree, 222 pins stood above 256 ps on the estimate before repair, against 67
above 288. Placement and the tree are untouched, so those stages repeat
r12's.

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
     - 14.1 min
     - 1.0 GB
     - 130,971 cells, the same netlist as r12
   * - floorplan and grid
     - 1.8 min
     - 1.3 GB
     -
   * - placement
     - 18.6 min
     - 2.3 GB
     - the same ``3_place.odb`` as r9 to r12
   * - clock tree and repair
     - 20.8 min
     - 3.7 GB
     - 8,137 hold buffers; the flow's worst setup +1.3 ps, hold +9.9 ps (as r12)
   * - hold in shift mode
     - 4.0 min
     - 2.6 GB
     - -27.4 ps before repair, 2,688 buffers, then +17.8 ps (as r12)
   * - global route and repair
     - 14.7 min
     - 4.4 GB
     - no overflow, 17.3% of the resources; 17 slew violations at the 20% margin, 24 buffers in 14 nets and 3 resized; 30 setup buffers, 169 hold buffers
   * - detailed route
     - 85.4 min
     - 41.4 GB (87.7%)
     - 35,975 violations after the first pass, none after the seventh
   * - final stage and GDS
     - 10.5 min
     - 5.1 GB
     -

The flow took 2 h 50 min (10,190 s by the flow's own table). The slew
repair split ``net8952``: in ``5_1_grt.odb`` it keeps 21 loads and feeds
the new BUFx16f ``wire22532``, which drives the rest. The detailed router
held 41.4 GB at its peak, 87.7% of the machine; the 80% aim stays open.

Sign-off
--------

The verdict::

   SIGNOFF PASS beacon_cru: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

``lock`` is not applicable in the clone, which has no locked copy beside it
to compare with; the release run (``runs/release_1.0.rst``) compares it and
passes. ``record``
wrote the run's figures to ``runs/signoff.csv``.

``electrical`` passes in both modes::

   pass slew/func/SS: 0 pins over; worst _240613_/A 0.2771 ns (at most 0.32)
   pass slew/func/TT: 0 pins over; worst _218431_/C 0.2554 ns (at most 0.32)
   pass slew/func/FF: 0 pins over; worst _218431_/C 0.2607 ns (at most 0.32)
   pass capacitance/func/SS: 0 pins over; worst _169454_/Y 12.46 fF (at most 23.04)

(shift mode reads the same). The worst slew at SS, 277.1 ps, is 13% under
the limit, against 339.5 ps in r12.

``slack``: setup +21.3 ps worst (func, SS; r12 +22.4), hold +9.0 ps worst
(FF, func and shift; r12 +8.7). Setup in shift mode +180.9 ps at SS.

Other figures: clock-pin slew at TT 49.88 ps against 60; IR drop 1.73% on
VDD (12.1 mV) and 1.56% on VSS at the 32x46 FFT macro, an estimate resting
on the SRAMs' power figures; DRC and routing clean (0 router violations,
76,183 markers of stock rules not judged, on 86 of 430 windows); LVS,
equivalence, crossings and the gate-level bench (22 of 22) pass. Cell area
18,038 um2, wire 546,693 um, 137,800 placed cells, utilization 54.3%, power
at TT on the workload 63.4 mW (an estimate). Sign-off took about 40
minutes.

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
     - 279.3, 50.4
     - 374.5, 72.5
     - 423.8 (over by 3.8), 77.0
     - 47.0, 57.6, 36.3
   * - FF
     - 190.6, 32.1
     - 234.3, 43.8
     - 284.4, 62.0
     - 16.6, 51.5, 24.4
   * - limit
     - 350, 80
     - 420, 80
     - 420, 80
     - 80 each

``clk_q`` insertion at SS misses by 3.8 ps (r12: 0.7 ps on the same tree;
the routes differ). It stays open after the three attempts of
``runs/clock_tree.rst``. The area check read utilization 54.3%, outline
4.500:1 and SLVT share 9.6%, all passing. The scan shift passed all eight
chains (437 s). The four-state run passed.

Views
-----

``make views`` ran inside the run on r13's final database and passed every
check: GDS, netlist and SPEF equal to their sources, the LEF read back with
254 pins, the four standalone SDCs timing the same endpoints (27,480 setup;
27,470 or 27,468 hold) with no slack difference above 0.0000 ps, the models
within 0.001 ps of flat timing on 134 input and 356 output port edges at SS
and FF, and the pin table equal to ``doc/pin_order.csv``. The model's
``clk_q`` insertion at SS runs from 295.2 to 421.8 ps; the clock check reads
423.8 ps, and the 2 ps between them was not read. ``make views-faults`` was
then run on these views: each check failed on its bad input, and the target
passed. ``make signoff`` exits with an error on this run, since the clock
check is one of the project checks that it runs.
