Runs r19 and r20
================

Runs r19 and r20 lay out the RTL of release 1.5, whose tracking residual is
taken against pilot 0's (``runs/rtl_fixes_1_5.rst``), each with one ``make
signoff`` of a clean checkout. r19 passed sign-off and every project check
but the views, which compared the layout's pin positions with a table from
r18. The table was written again from r19's database, and r20 repeated the
whole build from a clean checkout of that commit. r20 is release 1.5
(``runs/release_1.5.rst``).

How they were run
-----------------

In an empty build folder of a fresh clone, with 15 cores and 47 GiB::

   make signoff SIGNOFF_ARGS=--record JOBS=12

* r19, commit 63e565d: exit status 2 after 1 h 43 min. ``SIGNOFF PASS
  beacon_cru: 29 passed``, and the clock, area, scan-shift and four-state
  checks passed. The views check failed on ``doc/pin_order.csv``: the pin
  placer had put ``rst_q_n`` at 28.620 um and ``rst_h_n`` at 37.068 um on the
  west edge (r18: 26.604 and 36.780). Because sign-off had passed, the ECO
  decision ran no ECO (``no hold ECO: verdict is PASS``) and ``make`` stopped.
* Commit 1084217 takes the pin table from r19's database (``make
  pin-table``) and adds the bench's ``release_phase`` and ``comb_alias``
  parts. Neither is an input of the flow.
* r20, commit 1084217: exit status 0 after 1 h 50 min, about 80 minutes of
  it in the flow. The base layout passed, so the hold ECO did not run.

Flow
----

Stage figures of r20 from ``scripts/run_stages.py``. Memory is the stage's
peak resident set against the machine's 48,327 MiB.

::

   stage                      elapsed  peak GB  of RAM  odb sha1              notes
   1_1_yosys_canonicalize        0.0m      0.1    0.2%  -
   1_2_yosys                     6.1m      0.8    1.7%  -
   1_synth                       0.2m      1.0    2.2%  609a91e0e01dd2c75280
   2_1_floorplan                 0.4m      1.3    2.8%  f477bacd131b1bc47ce8
   2_2_floorplan_macro           0.2m      0.8    1.8%  a5348918e5d6a36df032
   2_3_floorplan_tapcell         0.2m      0.8    1.6%  cc4fb1da104907741b54
   2_4_floorplan_pdn             0.2m      0.9    2.0%  8e77d1d360c5eb8c6667
   3_1_place_gp_skip_io          0.7m      1.0    2.2%  4f1a8123486ac7d2d314
   3_2_place_iop                 0.2m      0.9    1.8%  39fac1cc28666dc9dce0
   3_3_place_gp                  6.9m      2.3    4.9%  f21617ed9ef43b84dd98
   3_4_place_resized             0.9m      1.6    3.3%  dfcd1ef7b60f7440fa5d
   3_5_place_dp                  1.4m      1.5    3.2%  87963dca2dc0de3eff73
   4_1_cts                       9.5m      3.9    8.2%  dc347536e63ad7135ef5
   4_2_shift_hold                1.8m      2.6    5.6%  aa9b4b48be9c412d020f
   5_1_grt                       5.2m      4.5    9.5%  28b536a58008b1a97784  overflow 0
   5_1_grt_shift_hold            2.2m      3.5    7.4%  22d3760283f9f30d9c95  overflow 0
   5_2_route                    37.2m     37.1   78.7%  a25516ee351be8a0d4b2  violations first pass 37265, last 0 after 8 passes, router peak 37.1 GB
   5_3_fillcell                  0.2m      1.2    2.4%  edd6497fe4f3ec2b719e
   6_1_fill                      0.2m      1.0    2.2%  edd6497fe4f3ec2b719e
   6_1_merge                     0.2m      1.0    2.2%  -
   6_report                      5.2m      5.2   11.1%  -

Every stage database of r20 has the SHA-1 of r19's, except the two global
route stages (``5_1_grt``, ``5_1_grt_shift_hold``). Their logs agree line
for line, with the same overflow, repair and wire figures, but r20's
``5_1_grt.odb`` is 12 bytes shorter. The detailed router then wrote the same
``5_2_route.odb`` (SHA-1 a25516ee351be8a0d4b2) in both runs, so the final
databases are the same. Where the two global route databases differ was not
read. The router peaked at 37.1 GB, 78.7% of the machine, against the 75%
aimed at.

Against r18 the synthesized netlist has 2,452 fewer cells (133,864 against
136,316), although the comb fit's change adds one 16-bit register and one
adder operand. Where synthesis made the difference was not traced.

Sign-off
--------

``scripts/signoff_all.sh --record`` on the base layout ended::

   PASS  gatesim      24 of 24 items passed, 454 s
   PASS  drc          3 of 3 items passed, 668 s
   PASS  routing      6 of 6 items passed, 1087 s
   PASS  rtl          7 of 7 items passed, 1304 s
   SIGNOFF PASS beacon_cru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Sign-off's figures are r19's, except the two that come from the bench alone
(branch coverage 99.1% against 99.0%, and the RTL simulation time), since
r20's bench has the two new parts. The project's checks gave r19's figures
to the last digit.

The project's checks passed: the clock check, the area check (utilization
55.2%, outline 4.500, SLVT share 11.0%), the scan shift through 8 of 8
chains of the final netlist, the four-state run and the views.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r20 (release 1.5)
     - r18 (release 1.4)
   * - setup, worst
     - +32.0 ps (func, SS)
     - +7.5 ps (func, SS)
   * - hold, worst
     - +10.6 ps (FF, func and shift)
     - +0.07 ps (FF, func and shift)
   * - ``clk_q`` insertion, skew at SS
     - 416.7, 69.0 ps
     - 418.3, 73.0 ps
   * - ``clk_h`` insertion, skew at SS
     - 369.7, 62.1 ps
     - 378.6, 73.9 ps
   * - ``clk_s`` insertion, skew at SS
     - 278.6, 54.3 ps
     - 305.7, 62.6 ps
   * - crossing pairs at SS
     - s to h 75.5, h to q 22.2, q to h 7.3 ps
     - s to h 46.8, h to q 40.6, q to h 35.5 ps
   * - worst slew
     - 280.6 ps at SS (limit 320)
     - 297.6 ps at FF
   * - clock-pin slew at TT
     - 51.4 ps (limit 60)
     - 40.2 ps
   * - IR drop
     - 1.74% VDD, 1.57% VSS
     - 1.73% VDD, 1.85% VSS
   * - power at TT, workload
     - 63.5 mW
     - 63.8 mW
   * - wire
     - 554,213 um
     - 566,096 um
   * - cell area, utilization
     - 18,387 um2, 55.2%
     - 18,666 um2, 55.9%

The worst setup path is in the first halfband, from
``u_mixer_halfband1.outer_product[0]`` to ``pair_q_new[15]`` at ``clk_s``.
The worst hold path is the scan input of
``u_pilot_extractor.holding_q[10][23]``, launched by ``accumulator_i[10][25]``,
and r18's thinnest path (``newer_sum[26]`` to ``word_data[5]/SI``) is no
longer the worst.

The ``clk_s`` to ``clk_h`` pair is 75.5 ps at SS, within its 80 ps limit by
4.5 ps, from ``u_mixer_halfband1.pair_q_old[10]`` to
``u_halfband2.old_history[1][58]``. The ``clk_s`` tree is 27 ps shorter than
r18's and the ``clk_h`` tree 9 ps, and the pair's two leaves sit 75.5 ps
apart. Why the tree came out this way was not traced.

Not checked
-----------

- The DRC deck ran on 86 of the die's 430 windows, as sign-off draws them.
- A second ``make signoff`` on the built tree was not run. ``flow-route``
  runs the global-route hold pass on every call, so it would route again.
- The ECO path of ``make signoff`` was not exercised, since the base passed.
