Run r8
======

Run r8 carries the fixes for the four classes that run r7 failed. It ran
from a fresh clone in an empty build folder: synthesis to placement on the
scripts of commit 07a5135, and the tree, routing, final stage and
``make signoff SIGNOFF_ARGS=--record`` on those of commit e254c27, whose
changes after 07a5135 touch only the tree hooks, the shift-mode hold step,
the ECO stage and records. Synthesis to the tree ran on 8 threads, routing and
the final stage on 10.

Changes from r7
---------------

- Grid: M8 and M9 straps 2 um wide, M9 pairs every 10.8 um, and a macro grid
  with M5, M6 and M7 straps over each SRAM (``runs/ir_grid.rst``).
- Clock root: a buffer between the ``clk_s`` pin and the divider, far sinks on
  leaves of their own, tree buffers sized for 60 ps of clock slew at TT and
  SLVT clock gates (``runs/clock_tree.rst``, trials H to L).
- ``test_mode``: a port buffer, five repeaters and three group buffers for its
  15 loads (``flow/control_nets.tcl``). The other static ports (``scan_en``,
  the three resets, ``scan_clk``) each had a port buffer already in r7, and
  sign-off's electrical check found nothing on them in either mode.
- Hold in shift mode is repaired on the built tree with ``constraints/shift.sdc``
  (``flow/shift_hold.tcl``).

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
     - 17.9 min
     - 1.0 GB
     - 130,979 cells, as in r7
   * - floorplan and grid
     - 2.5 min
     - 1.3 GB
     -
   * - placement
     - 27.9 min
     - 2.3 GB
     - ``test_mode``: port buffer, 5 repeaters, 3 group buffers
   * - clock tree and repair
     - 20.9 min
     - 3.7 GB
     - 5,374 hold buffers; flow's worst setup +6.8 ps, hold +8.9 ps
   * - hold in shift mode
     - 3.6 min
     - 2.3 GB
     - 1,314 endpoints under the 15 ps margin (worst -3.3 ps), 1,326 buffers, then +14.8 ps
   * - global route and repair
     - 22.8 min
     - 4.4 GB
     - no overflow, 17.2% of the resources; 113 hold buffers; the flow's
       two-corner setup read -7.2 ps
   * - detailed route
     - 112.9 min
     - 41.0 GB (87%)
     - 36,040 violations after the first pass, none after the sixth
   * - final stage and GDS
     - 14.6 min
     - 5.0 GB
     -

The detailed router stayed above 80% of the machine's 48 GB from the middle
of its first pass. Ten threads in place of twelve did not lower it: the
memory grows with the share of the die routed, and an ECO route on four
threads of r7's database held 30 GB a tenth into its first pass. A 16 GB swap
file on the build disk was added while the run was routing, as a guard, and
the router did not use it. The router's memory is still open.

Sign-off
--------

The verdict::

   SIGNOFF FAIL beacon_cru (not signed off): 24 passed; failed: ir, clocks; open: slack, electrical

``ir`` and ``clocks`` failed only because their pending rows had nothing left
under them, so both rows are removed. The static drop is 2.14% on VDD and
1.56% on VSS (limit 3%, aim 2.5%), and every clock pin meets its slew limit.
Setup passed everywhere (+23.7 ps worst). Two classes stay in
``signoff/pending`` with r8's figures:

- electrical: 8 pins of ``net8952``, a repair buffer's net with 68 loads, at
  0.3253 ns of slew at SS against 0.32. The ``test_mode`` net is clean.
- slack: hold at FF -0.26 ps in both modes on one endpoint,
  ``u_config_link.spare_data[17]`` to the SI pin of
  ``u_tracker.u_holdover.write_pointer[8]``. The shift hold of r7 (-6.5 ps)
  is gone.

Project checks: area, scan shift (8 of 8 chains) and four-state passed. The
clock check failed on ``clk_q`` insertion, 422.5 ps at SS against 420 with
sign-off's extraction. Skews (54.1, 69.5 and 66.3 ps) and crossing pairs
(63.8, 56.5 and 41.9 ps) pass at SS, and every FF figure passes. The tree's
extra buffer at the divider cost the margin that trial L estimated at
about 3 ps.

Not run on r8: the hold ECO stage (``make flow-eco``, tried on r7's
database, where it fixed the shift hold with 14 buffers before routing but
was stopped in detailed routing to free memory for this run), and
``make views``. Power at TT on the workload was 63.0 mW.
