Run r16
=======

Run r16 is one ``make signoff SIGNOFF_ARGS=--record JOBS=12`` in an empty
build folder of a fresh clone of commit 61bd4cd, from synthesis to the views
with no step by hand. It ended ``SIGNOFF PASS beacon_cru: 28 passed`` with no ECO stage, and
every project check and view check passed.

Changes from r14
----------------

- Shift-mode hold is repaired once more on global routing's parasitics
  before the detailed route (``flow/grt_shift_hold.tcl``, 18 ps), first run
  in trial r15 (``runs/trial_r15.rst``).
- The gate and SRAM drive rule (``flow/post_cts.tcl``): the nested Kalman
  gate ``_243200_``, an ICGx1 under a BUFx24, becomes an ICGx2, and the five
  ``clk_q`` SRAM leaf buffers become BUFx16f. The trials behind it are in
  ``runs/clock_tree.rst``. In this run's tree stage::

     [INFO FLW-0839] Resized 1 clock gates to ICGx2 and 5 clk_q SRAM leaves to BUFx16f.
     [INFO FLW-0837] Late chain: clkbuf_1_1_0_clk_q_regs (BUFx8_ASAP7_75t_SL, 28.2 ps, 3540 registers below), skew 64.3 to 61.3 ps, latest 455.9 to 448.8 ps.
     [INFO FLW-0837] Late chain: clkbuf_1_0_0_clk_q_regs (BUFx8_ASAP7_75t_SL, 29.8 ps, 3923 registers below), skew 60.2 to 81.8 ps, latest 451.8 to 448.8 ps.
     [INFO FLW-0838] Late chain: removed 1 buffers (clkbuf_1_1_0_clk_q_regs).

  The late-chain rule removed the same buffer as in r14, now with the skew
  8.7 ps under its 70 ps bound (r14: 1.9 ps), and kept the west twin at
  11.8 ps over it.
- ``make signoff`` runs the swap ECO by itself when sign-off misses only
  hold, in one mode, with every project check passing
  (``scripts/eco_needed.py``), and then signs the ECO variant off in the same
  command. Run r16 passed without it.

Flow
----

Stage figures from ``scripts/run_stages.py`` on the run's logs, which now
also give the first 20 characters of each stage database's SHA-1. Memory is
the stage's peak resident set against the machine's 48,327 MiB.

::

   stage                      elapsed  peak GB  of RAM  odb sha1              notes
   1_1_yosys_canonicalize        0.1m      0.1    0.2%  -                     
   1_2_yosys                    12.5m      0.8    1.7%  -                     
   1_synth                       0.5m      1.0    2.2%  b58884b4c0533a4aa06a  
   2_1_floorplan                 0.9m      1.3    2.8%  c403028bcbcc2f568267  
   2_2_floorplan_macro           0.4m      0.8    1.8%  8a76f62d7267b44cd62d  
   2_3_floorplan_tapcell         0.3m      0.8    1.6%  1fa4100d8a4a67f75ca2  
   2_4_floorplan_pdn             0.5m      0.9    1.9%  ff19f554d4c27deb6510  
   3_1_place_gp_skip_io          1.7m      1.0    2.2%  25c47c53ba897e0122ef  
   3_2_place_iop                 0.4m      0.9    1.8%  63ea66e451ec049fb6ac  
   3_3_place_gp                 12.7m      2.3    5.0%  db4475b8b709a151ba1a  
   3_4_place_resized             1.6m      1.5    3.3%  2ff37aff6ddea03265b4  
   3_5_place_dp                  3.4m      1.5    3.1%  9440aa1288206d093bdf  
   4_1_cts                      18.9m      3.7    7.8%  88e5611aa0883c1efee2  
   4_2_shift_hold                3.8m      2.6    5.4%  7a5bd8bbfdcb6388f93f  
   5_1_grt                      13.9m      4.2    8.9%  03a89e515c282de29a31  overflow 0
   5_1_grt_shift_hold            6.1m      3.3    7.0%  c9beb4abe9f1d75c08b4  overflow 0
   5_2_route                    76.7m     36.8   78.0%  4cff2e667b8083b2fa9b  violations first pass 36031, last 0 after 7 passes, router peak 36.8 GB
   5_3_fillcell                  0.5m      1.1    2.4%  3bfd1f6b14bddc1fdf55  
   6_1_fill                      0.4m      1.0    2.2%  3bfd1f6b14bddc1fdf55  
   6_1_merge                     0.6m      1.0    2.1%  -                     
   6_report                     12.0m      5.1   10.7%  -                     


Synthesis through placement wrote the same databases as r14, byte for byte
(``1_synth`` b58884b4c0533a4aa06a and ``3_5_place_dp``
9440aa1288206d093bdf in both). From the tree on the databases differ, because the tree rule
changed. The tree's repair added 7,983 hold buffers (r14 8,034), and left
setup at +1.3 ps and hold at +9.3 ps on placement parasitics. The shift hold
repair read -11.8 ps and added 2,625 buffers (r14 -11.2 ps and 2,619). Global
route used 17.39% of the resources with no overflow and added 30 buffers for
setup and 207 for hold (r14 165). The pass on its parasitics then read::

   [INFO FLW-0860] Shift port budgets count from u_fft.bin_q_new[9]$_DFF_P_/CLK.
   worst slack min 10.42
   [INFO RSZ-0046] Found 248 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 259 hold buffers.
   worst slack min 18.00
   worst slack max 168.57

The detailed route left 36,031 violations after its first pass, then 4,013,
2,581, 58, 2, 2 and none after the seventh. It took 69.8 min by its own
count (76.7 min with loading and pin access), beside other work on the
machine.

The flow took 2 h 48 min (10,067 s by the flow's own table). Memory sampled
every 10 s over the whole command read at most 36.8 GB for its processes.
Every stage but the detailed route stayed under 11% of the machine; the
detailed route peaked at 37,692 MB, 78.0%, against the 75% aimed at (see
Router memory). Trial r15's record gave its peak as 79.8% by dividing
kilobytes by 1,000 against mebibytes; the same figure is 78.0%.

Sign-off
--------

The verdict::

   SIGNOFF PASS beacon_cru: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

``record`` is compared by the release run (``runs/release_1.2.rst``), and
the lock by ``signoff lock`` from the project's own checkout. The main items::

   setup/func/SS: 0.022084 ns (at least 0), u_mixer_halfband1.inner_product[0]$_DFF_P_/QN to u_mixer_halfband1.result_q[15]$_DFF_P_/D
   hold/func/FF: 0.011209 ns (at least 0), u_halfband3.new_history[1][142]$_DFF_P_/QN to u_halfband3.new_history[1][126]$_DFF_P_/D
   hold/shift/FF: 0.011209 ns (at least 0), u_halfband3.new_history[1][142]$_DFF_P_/QN to u_halfband3.new_history[1][126]$_DFF_P_/D
   slew/func/SS: 0 pins over; worst _220297_/A1 0.3046 ns (at most 0.32)
   slew/func/TT: 13441 clock pins; 50.109 ps (at most 60)

The shift-mode hold miss of r14 (``scan_in[4]``, -3.0 ps at FF) is gone
without an ECO. The worst shift hold endpoint at FF is now a register pair
inside the third half-band filter at +11.2 ps, equal to the worst in func.

.. list-table::
   :header-rows: 1

   * - figure
     - r14 ECO (release 1.1)
     - r16
   * - setup, worst
     - +23.5 ps (func, SS)
     - +22.1 ps (func, SS)
   * - hold, worst
     - +9.2 ps (FF)
     - +11.2 ps (FF, func and shift)
   * - slew at SS, worst
     - 296.5 ps, the ECO's cell (r14 273.3)
     - 304.6 ps at ``_220297_/A1``
   * - capacitance, worst
     - 12.6 fF
     - 13.16 fF at FF (limit 23.04)
   * - clock-pin slew at TT
     - 49.78 ps
     - 50.11 ps
   * - IR drop
     - 1.73% VDD, 1.56% VSS
     - 1.73% VDD, 1.56% VSS (estimates)
   * - cell area, utilization
     - 18,025 um2, 54.3%
     - 18,051 um2, 54.3%
   * - placed cells, wire
     - 137,622, 545,253 um
     - 137,914, 547,194 um
   * - power at TT, workload
     - 63.4 mW
     - 63.4 mW (an estimate)

DRC (86 of 430 windows drawn, 0 violations), routing (0 violations, 0
opens, 0 shorts), LVS, equivalence, crossings and the gate-level bench
(24 of 24, the synthesized and final netlists) pass. Coverage reads 99.7% of
lines and 99.0% of branches, and the mutants 29 of 30 and 17 of 20. The
worst slew rose by 31 ps over r14's on one input pin and stays 15 ps inside
the limit. It was not read further.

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
   * - SS, r14
     - 278.6, 50.5
     - 374.5, 73.3
     - 416.8, 67.0
     - 47.2, 39.1, 16.9
   * - SS, r16
     - 279.3, 50.8
     - 374.3, 73.9
     - 410.4, 62.9
     - 46.4, 39.3, 19.0
   * - FF, r14
     - 190.2, 32.3
     - 234.3, 44.5
     - 273.9, 51.8
     - 16.8, 40.7, 13.1
   * - FF, r16
     - 190.3, 32.1
     - 234.3, 45.1
     - 271.7, 50.4
     - 16.1, 41.6, 15.2
   * - limit
     - 350, 80
     - 420, 80
     - 420, 80
     - 80 each

Every figure passes. The latest ``clk_q`` register is still the Kalman
filter's ``m02[21]``, now at 410.4 ps, 9.6 ps inside the budget (r14 3.2 ps).
The what-if reading on trial r15's layout had predicted 410.5 ps
(``runs/clock_tree.rst``). ``clk_q`` skew fell by 4.1 ps. The ``clk_q`` to
``clk_h`` pair rose by 2.1 ps at SS and stays 61 ps inside its limit. The
20 ps margin aimed at is met by the pairs, the ``clk_s`` and ``clk_h``
insertions and the ``clk_s`` skew. It is missed by the ``clk_q`` insertion
(9.6 ps inside) and by the ``clk_h`` and ``clk_q`` skews (6.1 and 17.1 ps
inside). A rebuild of release 1.1 moved these figures by up to
2.3 ps (``runs/release_1.1.rst``), well inside each margin.

The area check read utilization 54.3%, outline 4.500:1 and SLVT share 9.6%.
The scan shift passed all eight chains of the final netlist (13,418 scan
flip-flops, 3,818 shift cycles, 406 s). The four-state run passed.

Router memory
-------------

Run r16's detailed route peaked at 78.0% of the machine, against the 75%
aimed at. The peak is set by what the router keeps for a batch of workers,
not by its threads. Its first pass routes the die in four batches, a
quarter of the workers each, and a worker's data stays in memory until its
whole batch has ended. Sampled every 10 s on trial r15's global route (the
same input as r15's detailed route), the router's resident memory climbed
steadily through each batch and fell back to about 6 GB at its end:

.. list-table:: First pass on trial r15's global route, GB resident
   :header-rows: 1

   * - threads
     - batch 1
     - batch 2
     - batch 3
     - batch 4
     - pass time
     - router's own peak
   * - 12 (trial r15)
     - not sampled
     - not sampled
     - not sampled
     - not sampled
     - 18.8 min
     - 37,601 MB
   * - 8
     - 27.0
     - 29.5
     - 35.9
     - 35.6 or more
     - 34.8 min
     - 36,752 MB

The 8-thread pass took 1.85 times as long and saved 2.3% of the peak. Both
passes ended with the same 36,442 violations, the same table of violations
by layer and the same 549,973 um of wire, so the router's first pass repeats
on this machine at either thread count.

A heap profile of the same pass (jemalloc's sampling profiler, 8 threads)
at the first batch's peak, 27.2 GB resident, accounted for 26.6 GiB:

.. list-table:: Live memory by allocating function, first batch's peak
   :header-rows: 1

   * - allocated in
     - GiB
   * - the worker's DRC model of pin and fixed shapes
       (``FlexGCWorker``: polygon edges 4.9, corners 4.4, polygons 2.9,
       maximal rectangles 1.1, patches 1.1, design shapes 0.6, marker order 2.3)
     - 17.3
   * - the worker's routing grid (``FlexGridGraph::initGrids``)
     - 3.7
   * - frames that the exported symbols do not name
     - 5.6

The names come from the binary's exported symbols, so a few frames are
attributed to the nearest exported function. About two thirds of the peak
is the DRC checker's model of every shape in each finished worker's region,
kept until its batch ends. The router has no setting for the batch size,
and its thread count does not change it. The levers that remain change the
design: fewer shapes in each worker's region (the power grid's vias on the
routing layers), a lower top routing layer, or larger workers. None was
tried, since each changes routing and timing and needs a whole run to judge.

Views
-----

``make views`` ran inside the run on r16's final database and passed every
check. The GDS, the SPEF copies and the netlist equal their sources byte for
byte, the LEF reads back with the database's 252 signal ports, and
``doc/pin_order.csv`` matches the final database. The standalone SDCs timed
the same endpoints as sign-off's constraints (27,480 setup, and 27,470 hold in
func and 27,468 in shift) with no slack difference above 0.0000 ps. The
models agreed with flat port timing within 0.001 ps on 134 input and 356
output port edges at SS and FF. The model's insertion from the ``clk_s`` pin
at SS runs from 296.1 to 408.4 ps for ``clk_q`` (194.3 to 273.7 ps at FF),
where the clock check reads 410.4 ps for the latest register. The 2 ps comes
from the clock port's edge, as in r14 (the model's SDC has no driving cell).

Not run
-------

- The hold ECO stage, which ``make signoff`` runs only when sign-off misses
  hold alone; r16 did not need it.
- ``make views-faults`` on r16's views (last run on r14 ECO's).
- A second ``make signoff`` from a fresh clone of the release commit.
- The DRC deck on the 344 windows that sign-off did not draw.
- No lever on the router's memory was tried in a run.
