Run r10
=======

Run r10 is one ``make signoff SIGNOFF_ARGS=--record JOBS=12`` in an empty
build folder, from a fresh clone of commit f4786e8. Before the tree stage
began, the clone was moved on to commit ac431c1, whose only change is in
``flow/post_cts.tcl``, a file that no stage before the tree reads; synthesis,
floorplan and placement therefore ran on the same files in both commits,
and every stage from the tree on ran on ac431c1. Synthesis to the tree ran
on 8 threads, routing and the final stage on 12. Tree trials ran beside the
run's synthesis and placement, so those stages took longer than in r9.

Changes from r9
---------------

- Tree hooks (``flow/post_cts.tcl``, read in ``runs/clock_tree.rst``, trials
  m1 to m3): leaf buffers moved to the centroid of their registers, spread
  leaves split in two, far tree loads moved to a buffer at their centroid,
  and two-load levels removed behind the clock gates and on the trees that
  feed them, before the gates are balanced.
- The two clock-slew rows left ``signoff/pending`` before the run, since
  their cause, r9's slow ``clk_h`` leaf, is split by the new rules. The
  pending list was empty for this run.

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
     - 19.0 min
     - 1.0 GB
     - 130,971 cells
   * - floorplan and grid
     - 2.6 min
     - 1.3 GB
     -
   * - placement
     - 28.8 min
     - 2.3 GB
     -
   * - clock tree and repair
     - 25.2 min
     - 3.6 GB
     - 8,137 hold buffers (8,442 in r9); the flow's worst setup +1.3 ps,
       hold +9.9 ps
   * - hold in shift mode
     - 5.1 min
     - 2.3 GB
     - 2,332 endpoints under the 18 ps margin, 2,446 buffers, then +17.8 ps
   * - global route and repair
     - 18.7 min
     - 4.4 GB
     - no overflow, 17.3% of the resources; 203 hold buffers, 30 setup
       buffers
   * - detailed route
     - 107.8 min
     - 41.2 GB (87%)
     - 36,323 violations after the first pass, none after the eighth
   * - final stage and GDS
     - 16.2 min
     - 5.1 GB
     -

The flow took 3 h 43 min. Synthesis and placement ran beside four tree
trials on 4 threads each, and detailed routing took 27 minutes more than
r9's on the same thread count, with one pass more. The detailed router again
held more than 80% of the machine's 48 GB; its memory grew from 3.6 GB to
38 GB within the first pass, as in r9. That aim stays open.

Sign-off
--------

The verdict::

   SIGNOFF FAIL beacon_cru (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, record

The ``clocks`` check now passes in both modes: the slowest clock pin at TT
reads 51.26 ps against 60 (83.16 in r9). Every slew, capacitance and fanout
limit is met, IR drop reads 1.73% (12.1 mV, an estimate resting on the
SRAMs' power figures) against 3%, DRC and routing are clean.

``slack`` fails on one endpoint of 27,290, hold in shift mode at FF::

   fail hold/shift/FF: -0.011065 ns (at least 0), scan_in[2] to u_tracker.u_holdover.newer_sum[41]$_SDFFE_PP0P_/SI; 1 of 27290 endpoints miss, by 0.01107 ns in all

The capture clock reaches that register at 324.6 ps at FF, through
``clkbuf_far_1`` (a far-branch buffer of the new rules), the three
gate-delay buffers that balance the holdover gate against the ungated
registers, the gate and two tree levels; the port budget launches
``scan_in[2]`` at 256.5 ps, and six hold buffers on the path bring it to the pin 70.7 ps later.
The shift-mode hold repair after the tree read +17.8 ps worst on placement
estimates; sign-off's extraction of the routed design reads at least 28.9 ps
less on this path. Functional hold is +6.8 ps worst (FF), shift hold at SS and TT
+30.7 and +11.6 ps, and setup +21.7 ps worst (func, SS). The item is in
``signoff/pending`` with this figure and cause. Its fix, the hold ECO stage
on the routed database (``make flow-eco``), was not run.

Figures, also in ``runs/signoff.csv``: cell area 18,021 um2, wire
546,415 um, power at TT on the workload 63.4 mW (an estimate, since it rests
on the SRAMs' Liberty).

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
     - 280.7, 51.9
     - 373.4, 72.0
     - 420.6 (over by 0.6), 75.2
     - 46.1, 55.7, 35.9
   * - FF
     - 190.7, 32.2
     - 233.6, 43.6
     - 281.8, 60.2
     - 15.8, 49.9, 24.6
   * - limit
     - 350, 80
     - 420, 80
     - 420, 80
     - 80 each

Against r9, ``clk_q`` insertion at SS fell from 436.9 to 420.6 ps and its
skew from 83.4 to 75.2 ps, so the skew now passes and the insertion misses
by 0.6 ps. The west-edge leaves that set r9's figure now sit behind far
branches (``clkbuf_sram_11`` at 428.2 ps with the pin arrival, against 449.1
in r9), and the Kalman filter's nested gate at 429.2 ps (446.0 in r9). The
latest register is now at the east end, in the decimator's third halfband
(``u_halfband3.middle_product[1][2]``). Its clock path at SS, with the
17.3 ps at the pin, read on the final database::

   u_mux_q.u_select            AO22x2    (216.3, 43.5)  out 134.7
   clkbuf_root_u_mux_q         BUFx24    (215.3, 43.7)  out 161.0
   clkbuf_0_clk_q_regs         BUFx12    (208.2, 46.7)  out 193.0
   clkbuf_1_1_0_clk_q_regs     BUFx8     (243.3, 46.7)  out 222.1   one load
   clkbuf_1_1_1_clk_q_regs     BUFx8     (289.2, 46.7)  out 253.0
   clkbuf_2_2_0_clk_q_regs     BUFx8     (293.8, 45.6)  out 282.8
   clkbuf_3_5_0_clk_q_regs     BUFx24    (328.0, 37.5)  out 320.5
   clkbuf_5_23_0_clk_q_regs    BUFx24    (358.8, 27.3)  out 373.6
   clkbuf_leaf_156_clk_q_regs  BUFx12    (404.4, 31.3)  out 431.5
   register clock pin                                      437.9

The leaf buffer stands 49.6 um from its parent, just inside the far-branch
rule's 50 um, and that one level takes 58 ps where the levels above take 29
to 53. It is the only leaf over the budget: 81 of 9,300 ``clk_q`` registers
arrive more than 412.7 ps after the pin edge, and the next leaf reads
415.3 ps. The first level on that side (``clkbuf_1_1_0``, a single-load
``BUFx8`` 46 um from its load) is the one that trial m4 removed. Either
lever, or a far-branch reach a little under 50 um, is expected to bring the
figure under 420 ps; none was run.

The area check (``scripts/area_check.py`` on the final database) read
utilization 54.3%, outline 4.500:1 and SLVT share 9.6%, all passing.

The scan shift (``scripts/scan_shift.py`` on the final database) passed all
eight chains (lengths 1,877, 1,876, four of 1,859, 1,858 and 371) in 531 s.

These three project checks were run from a second checkout of the same
scripts, on r10's final database and sign-off's extraction, while the run's
own pipeline was still in its later steps; the pipeline's own clock check
then read the same 420.6 ps at SS. The four-state run (``scripts/fourstate.py``,
on the RTL, which r10 did not change) passed from that checkout too.
``make views`` comes last in the pipeline and had not finished when this
record was written; it has no r10 figures.

Not run
-------

The hold ECO stage, a far-branch reach under 50 um or the removal of the
single-load first level on the ``clk_q`` register tree, and
``signoff run --release``. Release 1.0 is not marked: closure has not ended.
