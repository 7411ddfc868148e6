Run r11
=======

Run r11 is one ``make signoff SIGNOFF_ARGS=--record JOBS=12`` in an empty
build folder, from a fresh clone of commit 736c94c; every stage ran on that
commit. Synthesis to the tree ran on 8 threads, routing and the final stage
on 12.

Change from r10
---------------

- The shift-mode hold repair after the tree (``flow/shift_hold.tcl``)
  repaired the 67 shift inputs with 30 ps of hold margin more than the
  registers, on the reading that r10's one miss (``scan_in[2]``, -11.1 ps at
  FF) came from the tree's spread between placement estimates and
  extraction. The reading was wrong, as below, and commit aef2065 takes that
  margin out again.
- r10's pending row was taken out before the run, so the pending list was
  empty.
- The project's checks after sign-off run side by side
  (``scripts/signoff_all.sh``), and the four-state run beside sign-off.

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
     - 19.9 min
     - 1.0 GB
     - 130,971 cells
   * - floorplan and grid
     - 3.1 min
     - 1.3 GB
     -
   * - placement
     - 25.8 min
     - 2.3 GB
     - the same placement as r9 and r10
   * - clock tree and repair
     - 20.1 min
     - 3.7 GB
     - 8,137 hold buffers; the flow's worst setup +1.3 ps, hold +9.9 ps (as r10)
   * - hold in shift mode
     - 4.7 min
     - 2.3 GB
     - 2,337 endpoints under the margins, 2,547 buffers (2,446 in r10), then +17.8 ps
   * - global route and repair
     - 22.0 min
     - 4.4 GB
     - no overflow, 17.3% of the resources; 242 hold buffers, 30 setup buffers
   * - detailed route
     - 101.2 min
     - 42.3 GB (90%)
     - 36,507 violations after the first pass, none after the seventh
   * - final stage and GDS
     - 12.0 min
     - 5.1 GB
     -

The flow took 3 h 29 min. Tree trials and global-route trials ran beside
synthesis, placement and the tree stage. The detailed router held 42.3 GB,
90% of the machine; the 80% aim stays open.

Sign-off
--------

The verdict::

   SIGNOFF FAIL beacon_cru (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, record

``slack`` fails on the same one endpoint as in r10, hold in shift mode at
FF, -14.9 ps: ``scan_in[2]`` to
``u_tracker.u_holdover.newer_sum[41]$_SDFFE_PP0P_/SI``. The path has the same
six hold buffers as in r10; the 30 ps port margin added none to it.

Cause, read on r11's tree database in the flow's own shift session (two
corners, shift constraints, placement parasitics)::

   report_checks -to {u_tracker.u_holdover.newer_sum[41]$_SDFFE_PP0P_/SI} -path_delay min
   No paths found.
   arrival at CLK: -INF

The shift constraints hold the ``scan_en`` port at 1, and ``scan_en`` also
drives the SE pins of the clock gates. With SE held at 1, the ICG views'
conditioned clock arcs pass no rising edge in OpenSTA, so 1,837 register
clock pins behind the gates had no clock at all in the flow's shift
session, and the shift hold repair never saw their paths. Sign-off times
those registers with views that carry no such conditions. Functional mode
holds ``scan_en`` at 0, so the gates pass the clock there, and the
functional repair covers the register-to-register paths behind the gates;
only the port-to-scan-input paths, which exist in shift alone, were left.
With the constant moved from the port to the 13,418 scan flip-flops' SE
pins, the same session reads that path at -24.2 ps and it is the only
endpoint under 0 (TNS -24.2 ps).

The fix (commit aef2065, ``flow/gate_case.tcl``) does that move in the shift
hold repair and in the hold ECO stage, and stops the session if any register
clock pin is left without an arrival; with the port held, that count read
1,837.

Every other check passes. Setup +21.7 ps worst (func, SS); functional hold
+9.2 ps worst (FF); shift hold at SS and TT +29.6 and +6.8 ps; clock-pin
slew at TT 51.38 ps against 60; IR drop 1.73% (12.1 mV, an estimate resting
on the SRAMs' power figures); DRC and routing clean. Cell area 18,031 um2,
wire 547,859 um, power at TT on the workload 63.4 mW (an estimate).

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
     - 280.5, 51.9
     - 374.4, 72.9
     - 423.5 (over by 3.5), 74.8
     - 46.3, 58.1, 39.0
   * - FF
     - 190.5, 32.1
     - 234.3, 44.3
     - 284.6, 62.1
     - 16.2, 52.2, 26.6
   * - limit
     - 350, 80
     - 420, 80
     - 420, 80
     - 80 each

The tree is r10's (same placement, same hooks, same tree-stage figures);
the latest ``clk_q`` register is again
``u_halfband3.middle_product[1][2]`` at the east end, 2.9 ps later than in
r10 after routing. The trials in ``runs/clock_tree.rst`` (far-branch reach,
clock layers at global route) found no lever that lowers it without
breaking ``clk_q`` skew.

The area check read utilization 54.3%, outline 4.500:1 and SLVT share 9.6%,
all passing. The scan shift passed all eight chains in 450 s. The four-state
run passed.

``make views`` was started by the pipeline and stopped unfinished, to leave
the machine's memory to the hold ECO on this database; it has no r11
figures.

Hold ECO on r11
---------------

The hold ECO stage ran on r11's final database with the fix of commit
aef2065 (``make -f flow/flow.mk flow-eco ECO_MODE=shift FLOW_ROUTE_CORES=8``,
sign-off's SS and FF parasitics of r11, hold margin 8 ps)::

   [INFO FLW-0836] scan_en held at the SE pins of 13418 scan flip-flops, clock gates free; every register clock pin has an arrival.
   worst slack min -22.29
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   worst slack min 9.17
   [INFO FLW-0840] ECO: 3 cells added, 6 nets to route again.

Its detailed route then stopped 10 minutes into the first pass::

   [ERROR DRT-1231] Pin u_pilot_extractor.holding_i\[26\]\[6\]$_DFF_P_/SE does not have access point

on a flip-flop that the ECO had not touched, beside a new hold buffer. The
router's memory had reached 41.8 GB at 40% of that pass, on 8 threads. The
stage now routes again the nets of every cell beside a new or moved one
(commit 3d9b998: within 1 um along the row and 0.3 um across). Started again
on the same database, it took 18 cells beside the 3 new ones and 10 nets to
route, and stopped at the same point with the same message on the same pin::

   [INFO FLW-0841] ECO: 3 new or moved cells, 18 cells beside them.
   [INFO FLW-0840] ECO: 3 cells added, 10 nets to route again.
   [ERROR DRT-1231] Pin u_pilot_extractor.holding_i\[26\]\[6\]$_DFF_P_/SE does not have access point

So rerouting the neighbours' nets does not cure it: either that flip-flop
lies outside the reach, or a new buffer's own shapes leave its SE pin no
access point. The positions of the new buffers against that flip-flop were
not read. Untried: placing the ECO's new cells with placement padding, or
catching the error and routing again with that pin's nets cleared. The ECO
has not produced a routed database, and ``make signoff-eco`` was not run.
