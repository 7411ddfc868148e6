Run r14
=======

Run r14 is one ``make signoff SIGNOFF_ARGS=--record JOBS=12`` in an empty
build folder of a fresh clone. Synthesis, floorplan and placement ran as
``make flow-place`` on commit 0d588f5. The clone was moved on to commit
57b2058 before the tree stage began, and the tree, routing, the final stage,
sign-off and the project checks ran on that commit. The commits between them
change only ``flow/late_chain.tcl``, ``flow/post_cts.tcl`` and
``flow/flow.mk``'s routing targets, which no stage before the tree reads, and
``3_place.odb`` is byte-equal to r13's. It ended ``SIGNOFF FAIL`` on one
hold endpoint, and every project check passed.

Changes from r13
----------------

- The late-chain rule (``flow/late_chain.tcl``) removes the single-load
  buffer ``clkbuf_1_1_0_clk_q_regs`` from the path of the latest ``clk_q``
  registers at the east end. The trials behind it are in
  ``runs/clock_tree.rst``. In this run's tree stage::

     [INFO FLW-0837] Late chain: clkbuf_1_1_0_clk_q_regs (BUFx8_ASAP7_75t_SL, 28.2 ps, 3540 registers below), skew 64.3 to 68.1 ps, latest 455.9 to 455.6 ps.
     [INFO FLW-0837] Late chain: clkbuf_0_clk_q (BUFx12_ASAP7_75t_SL, 37.9 ps, 1141 registers below), skew 64.0 to 79.7 ps, latest 455.6 to 453.9 ps.
     [INFO FLW-0838] Late chain: removed 1 buffers (clkbuf_1_1_0_clk_q_regs).

- Global and detailed routing run with jemalloc preloaded
  (``flow/flow.mk``). On r13's global-route database, a first routing pass
  under it gave the same 35,975 violations as r13's, ended at 4.3 GB
  against 37.0 GB, and peaked at 37.6 GB against 40.4 GB.

Flow
----

Stage figures from ``scripts/run_stages.py`` on the run's logs. A log of a
global-route reading taken beside the run lies in the same folder and has
no stage time.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
     - result
   * - synthesis
     - 13.1 min
     - 1.0 GB
     - 130,971 cells, the same netlist as r13
   * - floorplan and grid
     - 2.3 min
     - 1.3 GB
     -
   * - placement
     - 25.4 min
     - 2.3 GB
     - the same ``3_place.odb`` as r9 to r13
   * - clock tree and repair
     - 22.2 min
     - 3.7 GB
     - 8,034 hold buffers; the flow's worst setup +1.3 ps, hold +9.3 ps
   * - hold in shift mode
     - 4.1 min
     - 2.5 GB
     - -11.2 ps before repair, 2,619 buffers, then +17.8 ps
   * - global route and repair
     - 12.3 min
     - 4.2 GB
     - no overflow, 17.26% of the resources; 16 slew violations, 30 buffers, 165 hold buffers
   * - detailed route
     - 81.3 min
     - 36.8 GiB (77.9%)
     - 36,325 violations after the first pass, none after the seventh
   * - final stage and GDS
     - 13.4 min
     - 5.1 GB
     -

Placement took longer than in r13 (18.6 min) because trials ran beside it.
The flow took 2 h 55 min (10,476 s by the flow's own table). The detailed
router peaked at 37,637 MB, 77.9% of the machine's 48,327 MB, within the
80% aimed at; r13 peaked at 87.7%. Memory sampled every 5 s beside the
router read at most 38,454 MB used on the whole machine (79.6%).

Sign-off
--------

The verdict::

   SIGNOFF FAIL beacon_cru (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, record

``slack`` missed one endpoint of 27,290 in shift mode at FF::

   fail hold/shift/FF: -0.003022 ns (at least 0), scan_in[4] to u_pilot_extractor.u_cordic.stage_y[7][0]$_DFF_P_/SI; 1 of 27290 endpoints miss, by 0.003022 ns in all

Every other item of ``slack`` passed: setup +23.5 ps worst (func, SS; r13
+21.3), hold +9.2 ps in func at FF (r13 +9.0), hold in shift +12.2 ps at SS
and +6.2 ps at TT.

The shift inputs' budget counts from the arrival at a reference register
(``at_mean_arrival`` in the SDC), ``u_pilot_extractor.accumulator_i[15][3]``
in both r13 and r14. That register hangs below the buffer that the late
chain removed, so its clock, and with it the earliest arrival of every
shift input, came earlier. The capturing register is on the west branch,
whose first buffer now also drives the long east wire. Read at SS with
sign-off's extraction, the reference register's clock came 20.4 ps earlier
than in r13 (368.7 ps from the ``clk_s`` pin) and the capturing register's
2.8 ps later (389.2 ps). At FF::

   0.2340 ^ u_pilot_extractor.accumulator_i[15][3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.2340   input external delay
   0.2926 v u_pilot_extractor.u_cordic.stage_y[7][0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   0.2828 ^ u_pilot_extractor.u_cordic.stage_y[7][0]$_DFF_P_/CLK (through clkbuf_1_0_0_clk_q_regs)
   -0.0030   slack (VIOLATED)

The flow's shift hold repair left every endpoint at +17.8 ps or more on
this run's tree with placement parasitics, against its 18 ps margin, so
sign-off's extraction read this one at least 20.8 ps lower at FF. The fix is the hold ECO stage on this database
(``make flow-eco ECO_MODE=shift``, then ``make signoff-eco``), which was not
run: with the ECO's route and a second sign-off, it would not have ended
before these records had to land. The miss stands in ``signoff/pending``
with this figure.

Other figures: every slew, capacitance and fanout limit met (worst slew
273.3 ps at SS against 320); clock-pin slew at TT 49.78 ps against 60; IR
drop 1.73% on VDD (12.1 mV) and 1.56% on VSS at the 32x46 FFT macro, an
estimate resting on the SRAMs' power figures; DRC and routing clean (0
router violations); LVS, equivalence, crossings and the gate-level bench
(22 of 22) pass. Cell area 18,025 um2, wire 545,253 um, 137,622 placed
cells, utilization 54.3%, power at TT on the workload 63.4 mW (an
estimate). ``record`` wrote the run's figures to ``runs/signoff.csv``.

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
   * - SS, r13
     - 279.3, 50.4
     - 374.5, 72.5
     - 423.8 (over by 3.8), 77.0
     - 47.0, 57.6, 36.3
   * - SS, r14
     - 278.6, 50.5
     - 374.5, 73.3
     - 416.8, 67.0
     - 47.2, 39.1, 16.9
   * - FF, r13
     - 190.6, 32.1
     - 234.3, 43.8
     - 284.4, 62.0
     - 16.6, 51.5, 24.4
   * - FF, r14
     - 190.2, 32.3
     - 234.3, 44.5
     - 273.9, 51.8
     - 16.8, 40.7, 13.1
   * - limit
     - 350, 80
     - 420, 80
     - 420, 80
     - 80 each

Every figure passes. The latest ``clk_q`` registers are now the Kalman
filter's behind its nested gate (416.8 ps, r13 414.2), 3.2 ps inside the
budget, against the 417.2 ps that the global-route prediction of
``runs/clock_tree.rst`` gave for the holdover history macro. The east
registers came about 17 ps earlier, the ``clk_q`` skew fell by 10 ps and
the ``clk_h`` to ``clk_q`` pairs by 18 and 19 ps. The 20 ps margin aimed at
is met by the pairs and the ``clk_s`` skew, and missed by the insertions and
the ``clk_h`` and ``clk_q`` skews.

The area check read utilization 54.3%, outline 4.500:1 and SLVT share 9.6%.
The scan shift passed all eight chains (336 s). The four-state run passed.

Views
-----

``make views`` ran inside the run on r14's final database and passed every
check: the standalone SDCs timed the same endpoints as sign-off's constraints
(27,480 setup and 27,470 hold in func) with no slack difference above
0.0000 ps, and the models agreed with flat port timing within 0.1 ps at SS
and FF. The model's ``clk_q`` insertion runs from 298.0 to 414.7 ps at SS,
where the clock check reads 416.8 ps for the latest register, as in r13 about
2 ps apart. Read in two sessions on r14's database and SS extraction, the
difference comes from the clock port's edge. The model's SDC has no driving
cell, so the port's slew is 0 against 32.2 ps, and the divider's clock pins
come 23.2 ps after the port net's first load against 28.2 ps. The model also
counts the port net's own 3.2 ps, which the clock check takes off. The views
handed off stay those of release 1.0 (r13).

Not run
-------

- The hold ECO for the one shift-mode endpoint, and a sign-off after it.
- ``signoff run --release`` on this build, since sign-off failed.
- ``make views-faults`` on this run's views.
