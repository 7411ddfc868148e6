Window parity ECO on release 1.2
================================

The window parity fix (verification notes, window parity runs) made as a
functional ECO on release 1.2's final database, run r16's ``base`` variant.
All steps ran in run r16's build folder, from the checkout at the commits
named below, each alone on the machine unless said otherwise.

The failing runs on the frozen design
-------------------------------------

``make bench-parity`` runs the five parity runs on the frozen RTL, and
``make gates-parity-frozen`` on release 1.2's own synthesis and final netlist
(``signoff run signoff/beacon_cru_eco.toml -D variant=base -D
bench=parity_frozen --only design,gatesim``, 9 min 50 s on 2 jobs, beside a
route try). Every run
fails, on the RTL and on both netlists, from each of the four starts::

   PASS  design       14 of 14 items passed, 46 s
   FAIL  gatesim      0 of 10 items passed, 582 s

The first mismatch of ``hold_451`` on the final netlist, from the all-ones
start, is the one of the RTL::

   ERROR q=2240 update 0 (window 1): dco 8006d14d lo 4006d14d 4006d14d 4006d14d 4006d14d state 1; model dco 80053232 lo 40053232 40053232 40053232 40053232 state 1

The first lines of the other four runs are in the verification notes.

Netlist stage
-------------

``make flow-eco-parity ECO_FROM=base`` (commit 52e63fc plus the branch buffer
of commit d671646 for the second edit) on 8 threads for synthesis:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - peak memory
   * - ``eco-src``, synthesis of the patched sources (``parity_synth``)
     - 13 min 46 s
     - 0.9 GB
   * - the edit (``flow/eco_parity.tcl``)
     - 60 s
     - 2.0 GB
   * - the whole target, first edit
     - 17 min 6 s
     -

The first edit gave the figures of trial r15's database: 4 gates and 52 fill
cells added, 31 cells and 4 fill removed, 21 nets to route again, no start
cell moved. The new ``write_bank`` branch then read, on placement estimates
at SS (``estimate_parasitics -placement``)::

   u_overlap_buffer.write_bank$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)  4 loads  37.8 fF  480.0 ps
   max slew: parity_eco_1/A  limit 320.00  slew 573.90  slack -253.90 (VIOLATED)

The x1 scan flip-flop would have driven 201 um of new wire alone. The stage
now gives a new load further than 40 um from its start driver a buffer of its
own at that driver (``PARITY_BRANCH_UM``, ``PARITY_BRANCH_BUFFER``). The
second edit, which is the ECO's plan:

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - gates added
     - 4 (OA21x2, NAND2x1, NOR2x1, INVx1 at (167, 15) um)
   * - branch buffer added
     - 1 (``parity_eco_buf_0``, BUFx4f at (345.7, 33.8) um, beside
       ``write_bank``)
   * - fill added
     - 54
   * - cells removed
     - 31 (22 gates, 9 registers: ``hop_started`` and ``hop_timer[7:0]``)
   * - fill removed
     - 6
   * - nets to route again
     - 22
   * - start cells moved
     - 0

On placement estimates the branch net then carries 35.2 fF from the
BUFx4f, with 78.5 ps at its output, and ``report_check_types -max_slew
-max_capacitance -violators`` at SS lists nothing on the 22 nets. The
configuration's goals were set from this plan before the route:
``cells_added`` at most 59 and ``nets_rerouted`` at most 22.

Global route of the changed nets
--------------------------------

``flow/eco_parity_grt.tcl``, a session of its own (45 s, 1.7 GB). Three
properties of the global router were found by probes on the netlist stage's
database and are handled there:

- It takes the routes of the database up from the guides only while every
  net of two pins or more has guides; with the 22 nets' guides cleared,
  ``grt::have_routes`` read 0 and ``-start_incremental`` loaded nothing.
  Each net without guides gets a stand-in guide at the die's origin.
- It routes again only a net whose pins change after ``-start_incremental``:
  letting go of a pin and joining it again, or ``grt::add_net_to_route``,
  gave "rerouting 0 nets". Each net lets go of one load pin before the start
  and joins it again after: "rerouting 22 nets", 696 guides, none at the
  origin.
- The session writes only those 696 guides to ``6_0_eco_guides.txt``; the
  routing step gives them to the 22 nets and leaves every other net's guides
  as the start database has them.

Detailed route
--------------

``flow/eco_parity_route.tcl`` on 12 threads with jemalloc. The fill (161,210
cells) is taken out for the route, as the base layout was routed before its
fill, and put back under its own names after it.

.. list-table:: Tries on the netlist stage's database
   :header-rows: 1

   * - try
     - router's view
     - stopped
     - time
     - peak memory (share of 48,323 MiB)
   * - 1
     - nets beyond 10 um hidden, their guides left in place
     - DRT-0218 (guide not connected to the design) on hidden nets, after
       pin access
     - about 7 min
     - not kept
   * - 2
     - the same, global route moved to its own session
     - the same
     - about 7 min
     - not kept
   * - 3
     - the whole die
     - pass 0, at 70%: DRT-1231 on
       ``u_output_unit.out_lo0[18]$_SDFFE_PN0P_/SE``
     - 19 min 6 s
     - 37,420 MiB (77.4%)
   * - 3, again
     - the whole die, that cell's five nets cleared (one of them
       ``clknet_leaf_41_clk_q_regs``)
     - pass 2: DRT-1231 on ``u_tracker.u_comb_fit.s2_weight[11]$_DFF_P_/SI``;
       266 and 166 violations after passes 0 and 1
     - 38 min 47 s
     - 37,480 MiB (77.6%)
   * - 4
     - 102,568 nets beyond 10 um hidden with their guides put aside
     - pass 2: DRT-1231 on the same SI pin; 146 and 72 violations after
       passes 0 and 1
     - 22 min 13 s
     - 27,032 MiB (55.9%)
   * - 4, again
     - the same, the SI pin's cell's five nets cleared
     - pass 2: DRT-1231 on
       ``u_fft.u_stage_5.u_delay.g_registers.stages[1][30]$_DFF_P_/D``;
       182 and 75 violations
     - 22 min 37 s
     - 26,976 MiB (55.8%)
   * - 5
     - the same window, 35,679 untouched routed nets held FIXED
     - pass 2: DRT-1231 on the same SI pin, with the same 146 and 72
       violations
     - 21 min 36 s
     - 27,026 MiB (55.9%)
   * - 6
     - window, the cells of the SI and the D pin cleared from the start
       (ten nets, one of them the gated clock leaf
       ``clknet_3_5__leaf__125666_``)
     - after the route: 197, 82 and 67 violations after passes 0 to 2, 0
       after the third; then signal 11 in
       ``io::Writer::updateDbAccessPoints`` (``dbITerm::setAccessPoint``)
       while writing the result back
     - 20 min 53 s
     - 26,993 MiB (55.9%)
   * - 7
     - as 6, the hidden nets' pins and ports let go for the route
     - signal 11 in ``TopLayerBTermHandler::processBTermsAboveTopLayer``
       while reading the design
     - about 1 min
     - not kept
   * - 8
     - as 6, the hidden nets' pins let go, port nets kept in view (102,324
       hidden)
     - route complete: 200, 82, 67 and 0 violations, no antenna violation;
       then the stage's own check found nets of two pins or more without
       wires, and it stopped without writing the database
     - 21 min 33 s
     - 29,824 MiB (61.7%)
   * - 9
     - as 8, with the stage's check reporting the nets without wires by kind
     - route complete again (200, 82, 67, 0 violations); 102,200 nets
       without wires, every one of them a hidden net; database written as
       ``6_0_eco_route_failed.odb`` for reading
     - 22 min 6 s
     - 29,869 MiB (61.8%)

Hiding the far nets took the route's peak from 77.4% to 55.8 to 61.8% of the
machine, but the router removes the wires of every special net when it writes
its result back. A quick session showed that letting go of a pin and marking a
net special leave its wire in the database, so the router's write-back took
them. The window is therefore off by default (``PARITY_ROUTE_WINDOW_UM``
empty), and the stage's check of nets without wires stands. Holding the
untouched nets fixed changed nothing that the router reported, so it is left
off too (``PARITY_ROUTE_HOLD``, default 0). The
DRT-1231 stops name pins of nets that the ECO did not change, up to 180 um
from it. Pin access found an access point for every pin of every unique
instance in each try (``#stdCellPinNoAp = 0``), and the whole-die tries gave
pin access figures equal to the base route's (17,393 and 17,375 access points
generated), so why the router finds none for these pins inside a worker is
not known. The remedy that the stage applies, as the flow's notes advise,
is to destroy the wires of the named cell's nets and route again; each try
found one more such pin.

State and next steps
--------------------

No routed database of the ECO exists. Not run: the final report and GDS
(``make flow-eco-parity-final``), the ECO's sign-off (``make
signoff-parity``), any ``make signoff`` that includes the ECO, and the release
run. The stage's defaults are the whole-die route, with up to four tries,
each clearing the cells named by the tries before it. On this database, three
such cells are known: ``u_output_unit.out_lo0[18]``,
``u_tracker.u_comb_fit.s2_weight[11]`` and
``u_fft.u_stage_5.u_delay.g_registers.stages[1][30]``. Whether a whole-die
route with them cleared completes, and at what memory, is not known. The
window's route completed only after the last two were cleared.

Each clearing destroys the wires of a cell's nets, clock leaves among them,
and adds them to the nets rerouted. The goal of at most 22 rerouted nets
holds only if no cell has to be cleared. Ways to keep the router away from
untouched nets, or to keep the hidden nets' wires through its write-back,
were not found.
