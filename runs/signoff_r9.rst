Run r9
======

Run r9 is the release candidate: one ``make signoff SIGNOFF_ARGS=--record
JOBS=12`` from a fresh clone of commit 85e9632 in an empty build folder,
every stage on the scripts of that one commit. Synthesis to the tree ran on
8 threads, routing and the final stage on 12.

Changes from r8
---------------

- Repair aims 10% under the Liberty slew limit (``SLEW_MARGIN = 10``), for
  r8's repair net that met 0.32 ns by the flow's estimate and read
  0.3253 ns once extracted.
- Hold margins of 16 ps in functional repair (12 in r8) and 18 ps in the
  shift-mode repair after the tree (15 in r8), for r8's scan path that lost
  12.3 ps of hold at FF between global route and sign-off's extraction.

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
     - 15.0 min
     - 1.0 GB
     - 130,971 cells
   * - floorplan and grid
     - 2.5 min
     - 1.3 GB
     -
   * - placement
     - 22.3 min
     - 2.3 GB
     -
   * - clock tree and repair
     - 17.2 min
     - 3.7 GB
     - 8,442 hold buffers (5,374 in r8); the flow's worst setup +7.8 ps,
       hold +10.3 ps
   * - hold in shift mode
     - 3.6 min
     - 2.3 GB
     - 2,359 endpoints under the 18 ps margin, 2,372 buffers, then +17.7 ps
   * - global route and repair
     - 14.5 min
     - 4.4 GB
     - no overflow, 17.3% of the resources; 206 hold buffers
   * - detailed route
     - 80.5 min
     - 41.1 GB (87%)
     - 36,668 violations after the first pass, none after the seventh
   * - final stage and GDS
     - 14.5 min
     - 5.1 GB
     -

The detailed router again held more than 80% of the machine's 48 GB. That
aim stays open.

Sign-off
--------

The verdict::

   SIGNOFF FAIL beacon_cru (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, record

``slack`` and ``electrical`` failed only because their pending rows had
nothing left under them, and both rows are removed:

- Every slew, capacitance and fanout limit is met in both modes at SS, TT
  and FF (``electrical`` 13 of 14 items, the 14th being the stale row).
- Setup passes everywhere with +21.8 ps worst, and hold with +5.7 ps worst
  (``slack`` 42 of 43, the 43rd being the stale row).

``clocks`` failed on clock-pin slew at TT, 83.16 ps against 60 on 13 of
13,433 pins in both modes. That is new in r9, since r8 passed it. All 13
pins hang on one ``clk_h`` leaf (``clknet_leaf_41_clk_h``, a ``BUFx12``
with 18 sinks on 75.8 um of wire, read from the final database). Thirteen FFT twiddle registers on it lie 13 to
31 um from the leaf buffer, which is inside the 40 um reach of the far-sink
rule in the tree hooks, and the hooks sized the leaf on placement
estimates. The fix is a leaf of their own: the far-sink rule at a shorter
reach, or an ECO split of that net on the routed database. Neither was run.
Both items are in ``signoff/pending`` with this figure.

Other figures: cell area 18,033 um2, wire 546,488 um, power at TT on the
workload 63.3 mW (an estimate, since it rests on the SRAMs' Liberty), static
IR drop 2.15% on VDD (15.0 mV, worst at a load cell near
(348, 32) um) and 1.56% on VSS (10.9 mV, at the 32x46 FFT macro), against 3%
(estimates, resting on the SRAMs' power figures).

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
     - 275.8, 53.3
     - 367.7, 65.9
     - 436.9, 83.4 (both over)
     - 53.4, 54.6, 30.9
   * - FF
     - 191.9, 39.4
     - 231.2, 41.0
     - 294.9, 69.8
     - 21.5, 43.0, 19.5
   * - limit
     - 350, 80
     - 420, 80
     - 420, 80
     - 80 each

The clock check fails on ``clk_q`` at SS: insertion 436.9 ps (422.5 in r8)
and skew 83.4 ps (66.3 in r8). The latest register is now in the
configuration link at the west edge (``u_config_link.register_file[8][2]``),
and the earliest in the holdover (353.5 ps). The tree hooks are the same as
r8's; what changed ahead of the tree is the slew margin of repair, and what
changed in it is 3,068 more hold buffers before routing and 4,100 more in all. Which of them moved the
west-edge leaves has not been read. The area check passed: utilization
54.3%, outline 4.500:1, SLVT share 9.6%.

The scan shift passed all eight chains of the final netlist (lengths 1,877,
1,876, four of 1,859, 1,858 and 371), and the four-state run passed.

Views
-----

``make views``, run by ``make signoff`` on r9's final database, passed every
check:

- GDS, SPEF at SS and FF, and the netlist equal byte for byte to the flow's and
  sign-off's files; the netlist with supplies has its module and supply
  connections; the LEF abstract read back as a block with 254 pins.
- Standalone SDC for ``func`` and ``shift`` at SS and FF: the same endpoints
  as the originals (27,480 setup, 27,470 hold in func, 27,468 in shift), no
  slack difference above 0.0000 ps, and worst slacks within 0.001 ps of
  sign-off's (func SS setup +21.8028 against +21.803, FF hold +5.7213 against
  +5.721).
- Liberty models at SS and FF: 134 input and 356 output port edges within
  0.001 ps of flat timing (tolerance 0.1 ps). ``write_timing_model``'s own
  ``clk_s`` values differed from the measured ones by up to 39.49 ps
  (``scan_out[7]`` clock-to-output), which is why the arcs are written from
  the measured figures.
- ``doc/pin_order.csv`` equal to the table written from the final database.

Pending rows checked
--------------------

With the two stale rows removed and the two clock-slew rows added,
``signoff run signoff/beacon_cru.toml --only parasitics,clocks,electrical,slack``
on r9's build read::

   SIGNOFF PARTIAL beacon_cru (not signed off): 3 passed; open: clocks

so every other check having passed in the whole run, r9's layout stands at
``SIGNOFF OPEN`` under the current pending list, with clock-pin slew at TT as
its only open item. That whole verdict was not run.

Not run
-------

The hold ECO stage, an ECO split of the slow ``clk_h`` leaf, TT clock figures
in the project's check, and ``signoff run --release`` (the release bars need
nothing open). Release 1.0 is not marked: closure has not ended.
