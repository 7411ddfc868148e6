Run r17
=======

Run r17 lays out the RTL of release 1.3, which carries three fixes
(``runs/rtl_fixes_1_3.rst``): the DCO correction's sign, whole register reads
during an update, and the window parity. It is a new run from the mended RTL,
not an ECO on release 1.2's database.

How it was run
--------------

``make flow-final`` ran in an empty build folder of a fresh clone of commit
2041cba, the first commit with all three fixes in the RTL. While it ran, the
bench, the documents and the records changed, but no input of the flow:
``rtl/``, ``flow/``, ``constraints/``, ``sim/``, ``scripts/``, the Makefile and
the file list of ``design.json`` are the same at 2041cba and at 123d522. The
clone was then moved to 123d522 and the rest of ``make signoff`` ran there::

   JOBS=12 bash scripts/signoff_all.sh --record

That is the command that ``make signoff`` runs after ``flow-final``. It was
called directly because ``flow-route`` runs the global-route hold pass
again on every call, which would have redone the detailed route.

Flow
----

Stage figures from ``scripts/run_stages.py`` on the run's logs. Memory is the
stage's peak resident set against the machine's 48,327 MiB.

::

   stage                      elapsed  peak GB  of RAM  odb sha1              notes
   1_1_yosys_canonicalize        0.1m      0.1    0.2%  -
   1_2_yosys                     8.8m      0.8    1.7%  -
   1_synth                       0.4m      1.0    2.2%  8a0a83f8f11cd0b79128
   2_1_floorplan                 0.6m      1.3    2.8%  990e5cfcac4fef9c4233
   2_2_floorplan_macro           0.3m      0.9    1.8%  d4f2186c8c84106f2e03
   2_3_floorplan_tapcell         0.3m      0.8    1.6%  0289068e378987bfefb6
   2_4_floorplan_pdn             0.3m      0.9    2.0%  fb8c403fb3ba98fd0d4d
   3_1_place_gp_skip_io          1.3m      1.1    2.2%  d8a19486bd65bba9f2e0
   3_2_place_iop                 0.3m      0.9    1.8%  366e2b9eead3dee2ca99
   3_3_place_gp                 11.8m      2.4    5.1%  bcb929c8efad8a14d031
   3_4_place_resized             1.4m      1.5    3.2%  8f9f5e0fff728a98e919
   3_5_place_dp                  2.6m      1.5    3.2%  75010265d8ea7bf29ec7
   4_1_cts                      15.3m      4.0    8.5%  57a0346982b707e08ee4
   4_2_shift_hold                2.9m      2.7    5.7%  3a2cb296fa4dd5986c1d
   5_1_grt                      10.9m      4.5    9.6%  db77ab071a80ebe700f5  overflow 0
   5_1_grt_shift_hold            4.8m      3.5    7.5%  bcac193d44db30a46228  overflow 0
   5_2_route                    59.2m     37.5   79.4%  81e3cabc55e8b99e903b  violations first pass 38923, last 0 after 7 passes, router peak 37.5 GB
   5_3_fillcell                  0.3m      1.2    2.5%  e3a971a65856c7fabe1e
   6_1_fill                      0.3m      1.0    2.2%  e3a971a65856c7fabe1e
   6_1_merge                     0.4m      1.0    2.2%  -
   6_report                      8.3m      5.3   11.3%  -

The flow took 2 h 10 min of stage time. The tree's repair added 7,944 hold
buffers (r16 7,983) and left setup at -3.6 ps and hold at +10.5 ps on
placement parasitics. The shift hold repair read -23.5 ps and added 2,525
buffers (r16 -11.8 ps and 2,625). Global route used 18.00% of the resources
with no overflow, and the pass on its parasitics added 258 hold buffers
(r16 259). The late-chain rule removed no buffer this time (r16 removed one).
The detailed router's first pass left 38,923 violations (r16 36,031), and the
seventh 0, with a peak of 37.5 GB, 79.4% of the machine against the 75% aimed
at (r16 78.0%).

Sign-off of the base layout
---------------------------

``JOBS=12 bash scripts/signoff_all.sh --record`` on the base layout ended::

   FAIL  slack        40 of 42 items passed, 682 s
           fail hold/func/FF: -0.001034 ns (at least 0), u_tracker.u_holdover.newer_sum[26]$_SDFFE_PP0P_/QN to u_config_link.word_data[5]$_DFFE_PP_/SI; 1 of 27455 endpoints miss, by 0.001034 ns in all
           fail hold/shift/FF: -0.001034 ns (at least 0), u_tracker.u_holdover.newer_sum[26]$_SDFFE_PP0P_/QN to u_config_link.word_data[5]$_DFFE_PP_/SI; 1 of 27453 endpoints miss, by 0.001034 ns in all
   SIGNOFF FAIL beacon_cru (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, record

Every other check passed, among them DRC, LVS, routing, equivalence, the RTL
match, the gate-level bench (24 of 24) and mutants. Of the project's checks,
the clock, area, scan-shift (8 of 8 chains) and four-state checks passed, and
the views failed only on the committed pin table:

- The pin placer put ``rst_q_n`` at 26.604 um and ``rst_h_n`` at 36.780 um on
  the west edge (release 1.2: 21.420 and 42.156), and moved the other pins of
  that region by one slot. The region does not fix their order, and the new
  RTL changed their connections. The table was written again from the final
  database (``make pin-table``), with the integration notes' port table.
- The clock check read ``clk_q`` insertion 418.6 ps at SS against 420 (r16
  410.4). The late-chain rule removed no buffer this time (r16 removed one).

``make signoff`` runs the hold ECO by itself only when hold misses in one mode,
and here the same endpoint missed in both, so the ECO was run by hand.

Hold ECO
--------

The miss is a scan path: the data leave ``newer_sum[26]``, whose clock passes
the holdover's clock gate, through the hold buffer ``hold12965`` (BUFx2, RVT)
to the scan input of ``word_data[5]``. Three tries:

- ``ECO_MODE=shift`` saw hold at +13.0 ps and swapped nothing. With the
  platform's Liberty an ICG whose test enable is held at 1 passes no clock
  edge in OpenSTA, so in shift mode the gated launch is not timed. Sign-off's
  copy of the Liberty drops the ``when`` condition of the ICG's clock arc and
  times it.
- ``ECO_MODE=func`` reproduced sign-off's -1.03 ps and fixed it by turning
  ``hold12965`` into the hold buffer HB2xp67, with 15 more swaps up to the
  8 ps margin. Sign-off of that database failed ``drc`` on rule M1.W.1 at four
  places, two of them at swapped HB2xp67 cells (``hold21396``, ``hold17721``);
  the other checks that had finished passed. The hold buffer is no longer used.
- With threshold-voltage twins only (same layout), the path's launching
  register became a candidate too. The session runs on one thread, since
  ``replace_cell`` on a register with several threads broke the timing
  graph's levelization (ORD-2018, then signal 11). With a hold margin of 2 ps
  the stage made one swap::

     [INFO FLW-0854] ECO swap: u_tracker.u_holdover.newer_sum[26]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, hold at u_config_link.word_data[5]$_DFFE_PP_/SI -1.0 to 7.9 ps, output slew 25.0 ps at FF.
     worst slack min 3.14
     worst slack max 219.95

The command was ``make flow-eco ECO_FIX=swap ECO_MODE=func ECO_HOLD_MARGIN=2``
at commit 008ae35, whose only change to the flow's inputs since 2041cba is
``flow/eco_swap.tcl``. It read the parasitics and constraints that the stopped
sign-off of the second try had written; that database had the same wires.

Sign-off of the ECO variant
---------------------------

``make signoff-eco SIGNOFF_ARGS=--record JOBS=12`` at commit 008ae35 ended::

   PASS  slack        42 of 42 items passed, 572 s
   PASS  drc          3 of 3 items passed, 947 s
   PASS  routing      6 of 6 items passed, 1628 s
   PASS  rtl          7 of 7 items passed, 1704 s
   SIGNOFF PASS beacon_cru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its figures went to ``runs/signoff.csv``. The project's checks on the ECO
database:

- clock check: passed. ``clk_s`` insertion 306.3 ps and skew 63.8 ps at SS,
  ``clk_h`` 377.9 and 73.5, ``clk_q`` 418.6 and 73.0, crossing pairs 47.3
  (s to h), 42.3 (h to q) and 36.5 ps (q to h). The ECO moved no clock pin, so
  these equal the base layout's.
- area check: passed, outline 4.500, utilization 55.9%, SLVT share 13.9%.
- scan shift on the final netlist: 8 of 8 chains, 13,499 scan flip-flops.
- four-state run: passed.

.. list-table::
   :header-rows: 1

   * - figure
     - r17 ECO
     - r16
   * - setup slack, worst
     - +7.4 ps (func, SS)
     - +22.1 ps (func, SS)
   * - hold slack, worst
     - +3.1 ps (FF, func and shift)
     - +11.2 ps (FF, func and shift)
   * - worst slew
     - 318.4 ps at FF, 312.1 at SS (limit 320)
     - 304.6 ps at SS
   * - clock-pin slew at TT
     - 43.1 ps (limit 60)
     - 50.11 ps
   * - IR drop
     - 1.73% VDD, 1.84% VSS (estimates)
     - 1.73% VDD, 1.56% VSS
   * - cell area, utilization
     - 18,666 um2, 55.9%
     - 18,051 um2, 54.3%
   * - synthesized cells
     - 136,316
     - 130,971
   * - power at TT, workload
     - 63.8 mW (an estimate)
     - 63.4 mW
   * - wire length
     - 566,167 um
     - 547,194 um

Not checked or left open
------------------------

- The run is not one ``make signoff`` command, for the reasons above.
- Setup lost 14.7 ps against r16 and ``clk_q`` insertion 8.2 ps. The paths
  behind the setup figure were not read.
- The ECO was judged in functional mode only; sign-off timed both modes.
