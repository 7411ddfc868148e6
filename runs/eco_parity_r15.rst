Window parity ECO, netlist stage on run r15
===========================================

The window parity fix changes one register's cone in the extractor and
removes two registers' worth of counter, so it is made as a functional ECO
on a routed database. This record covers its netlist stage only: the patched
RTL is synthesised, the changed cone is copied into the final database, the
dead logic is swept and the new cells are placed. The routing step is not
built yet. The figures set the ECO configuration's goals on ``cells_added``
and ``nets_rerouted``.

What ran
--------

In a scratch copy of the branch, with ``build`` pointing at a folder of its
own, the final database of trial r15 (``6_final.odb``, ``6_final.sdc`` and
``1_2_yosys.v`` of its ``base`` variant) stood in for the start. Each step
ran on 4 threads and alone:

1. ``make eco-src``, then ``make flow-eco-parity-synth``: the patched sources
   through the flow's own synthesis into ``parity_synth``, 12 min 57 s,
   1.1 GB;
2. ``make flow-eco-parity-edit ECO_FROM=base``: the frozen RTL through the
   flow's front end, both RTL versions and both netlists read by yosys
   (53 s, 1.2 GB), the comparison (15 s, 0.5 GB) and the database edit
   (47 s, 1.9 GB);
3. ``make flow-eco-parity-equiv``, the quick equivalence check: each netlist
   read by yosys (1.8 GB each), then ABC's ``cec`` (273 s, 0.4 GB);
4. ``scripts/scan_shift.py`` on the edited netlist, 340 s.

A second ``make flow-eco-parity-edit`` wrote the same netlist and report,
byte for byte, and so did the whole ``make flow-eco-parity ECO_FROM=base``
afterwards (``eco-src``, synthesis and the edit, 17 min 22 s, 2.0 GB at the
peak). No routing, global or detailed, was run, and sign-off was
not run.

Finding the changed registers
-----------------------------

The first version compared the two gate netlists cone by cone. Synthesis
maps the flat design at once, so the patched netlist differs from the frozen
one in about 8,800 register cones, the Kalman multipliers and the link's
register file among them, although none of their RTL changed. The stage
therefore compares the two RTL versions as the flow's front end reads them,
flattened and before mapping, with memory write ports taken as an unordered
set (the removed counter renumbers the extractor's memory ports)::

   eco_cones: 6330 endpoints in the frozen RTL, 6321 in the patched one
   eco_cones: changed cone at u_pilot_extractor.window_parity/D[0]
   eco_cones: register u_pilot_extractor.hop_started is not in the patched netlist
   eco_cones: register u_pilot_extractor.hop_timer[0] is not in the patched netlist
   ...
   eco_cones: 4 gates and 4 leaves to copy

The cone is then taken from the patched netlist. Its 28 buffers, a
synthesis buffer chain on ``capture_start``, are left out, because the
database has its own buffering on that net.

The edit
--------

.. list-table::
   :header-rows: 1

   * - item
     - count
     - detail
   * - gates added
     - 4
     - OA21x2, NAND2x1, NOR2x1 and INVx1 (RVT), placed within 1 um of each
       other at (167, 15) um, beside the window parity register
   * - fill added
     - 52
     - in the gaps left by the removed cells and around the new ones
   * - gates removed
     - 22
     - the counter's incrementer, ``hop_started``'s logic and the old
       parity cone
   * - registers removed
     - 9
     - ``hop_started`` and ``hop_timer[7:0]``, taken out of their scan chains
   * - fill removed
     - 4
     - under the new gates
   * - nets to route again
     - 21
     - every net whose pins changed
   * - start cells moved
     - 0
     - every start cell LOCKED during legalisation, compared after it

The cone's leaves are the database's own register outputs: ``capture_start``,
``capture_window``, the window parity register itself and the overlap
buffer's ``write_bank``. That last one is the new connection between the two
units. Its net grows from 4 to 5 pins and spans 201 um, from the overlap
buffer to the extractor.

The 21 nets are the four new ones, the four leaf nets, two nets of the old
cone, the two ``clk_q`` leaf nets that lose the nine registers (31 to 26 and
28 to 24 pins), three ``scan_en`` branches and one reset branch that lose
them too, and five scan links that now skip them.

Equivalence, quick check
------------------------

The edited netlist (``6_0_eco_netlist.v``) against the patched RTL's
synthesis, registers cut by name, ``scan_en`` and ``test_mode`` held low::

   Networks are equivalent.  Time =   273.28 sec

Clock gate enables and clock pins are not compared by it. It failed on two
bad inputs. With the frozen RTL's synthesis as the reference, ABC stopped at
"Networks have different number of primary inputs" (the nine registers).
With the copied NAND2 changed to a NOR2 in a copy of the netlist, it gave a
counterexample::

   Verification failed for at least 1 outputs:  u_pilot_extractor.window_parity$_DFFE_PP_.D

The stage's own placement check failed as it should in a copy of the script
that moved the window parity register by one site before the comparison::

   ECO parity: 1 start cells moved, first u_pilot_extractor.window_parity$_DFFE_PP_

Scan chains
-----------

The scan shift passed on all eight chains of the edited netlist, 13,409
scan flip-flops, each on a chain. The five ``clk_q`` chains are now 1,852
to 1,859 long.

Open
----

- The routing step. This stage has destroyed the wires and guides of the
  nets in ``6_0_eco_nets.txt`` and filled the gaps. Those nets need global
  and detailed routing, with the DRT-1231 retry of ``flow/eco.tcl``.
- The ``write_bank`` net drives 201 um from an x1 scan flip-flop. Its slew
  and the clk_q paths through it are not timed here; a repair there adds to
  both goals.
- Sign-off's ``equiv`` and ``frozen`` checks, which need the routed database.
