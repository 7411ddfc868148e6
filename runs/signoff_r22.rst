Runs r21 and r22
================

Run r22 lays out the RTL of release 1.6, whose acquisition wraps every phase
step against the window's first (``runs/rtl_fixes_1_6.rst``), with one ``make
signoff`` of a clean checkout. It is release 1.6 (``runs/release_1.6.rst``).
Run r21 was a first start of the same flow inputs that was stopped after
placement.

How they were run
-----------------

In an empty build folder of a fresh clone, with 15 cores and 47 GiB::

   make signoff SIGNOFF_ARGS=--record JOBS=12

* r21, commit a35abc3, was stopped during detailed placement, because the
  bench vectors of that commit were not yet final (the staggered run's
  expected words still came from the old acquisition). Its placement showed
  that the pin placer had moved the reset, test and scan pins within their
  region of the west edge (``rst_q_n`` from 28.620 to 41.868 um, ``rst_h_n``
  from 37.068 to 41.964 um). Commit d638fd7 takes the pin table from r21's
  placement. Between a35abc3 and d638fd7 only the bench, its vectors and
  their generator, the tracker unit test, documents and the pin table
  changed, none of them an input of the flow.
* r22, commit d638fd7, ran beside the CI run of the same commit during its
  synthesis and placement. It ended after 1 h 46 min, about 78 minutes of
  it in the flow, with the log's last line ``sign-off: every check passed``
  and no error from ``make``. Its exit status was not captured. The base
  layout passed, so the hold ECO did not run.

Flow
----

Stage figures of r22 from ``scripts/run_stages.py``. Memory is the stage's
peak resident set against the machine's 48,327 MiB.

::

   stage                      elapsed  peak GB  of RAM  odb sha1              notes
   1_1_yosys_canonicalize        0.0m      0.1    0.2%  -
   1_2_yosys                     6.2m      0.8    1.7%  -
   1_synth                       0.2m      1.0    2.2%  d84e5deaaee5c6acb00f
   2_1_floorplan                 0.4m      1.3    2.8%  877bbf5b2f3703265feb
   2_2_floorplan_macro           0.2m      0.8    1.8%  7ee3cf210204d4cbf760
   2_3_floorplan_tapcell         0.2m      0.8    1.6%  139b3da6f92b3de98146
   2_4_floorplan_pdn             0.2m      0.9    2.0%  9f3c2a3f3ca10674bbad
   3_1_place_gp_skip_io          0.8m      1.0    2.2%  561a9c35b03c1fbcbb5a
   3_2_place_iop                 0.2m      0.9    1.8%  28ef0ccaeeb284ded498
   3_3_place_gp                  6.9m      2.4    5.0%  87c41b1af924ba0e5404
   3_4_place_resized             0.9m      1.6    3.3%  9dc8364dfa67812afe1d
   3_5_place_dp                  1.4m      1.5    3.1%  0fe0b86d4d889db08575
   4_1_cts                       9.6m      3.8    8.0%  733f050817519a656465
   4_2_shift_hold                1.7m      2.6    5.5%  d1665b25c55fe34c6b27
   5_1_grt                       5.4m      4.2    8.9%  b0d41fb928d164fe389d  overflow 0
   5_1_grt_shift_hold            2.3m      3.3    7.1%  e60051767c376d06a72a  overflow 0
   5_2_route                    36.1m     36.8   78.0%  5b4524ef304cd0793c69  violations first pass 37850, last 0 after 7 passes, router peak 36.8 GB
   5_3_fillcell                  0.2m      1.1    2.4%  c27ca5fa1680758c0d9d
   6_1_fill                      0.2m      1.0    2.2%  c27ca5fa1680758c0d9d
   6_1_merge                     0.2m      1.0    2.1%  -
   6_report                      4.6m      5.1   10.8%  -

r21 wrote the same ``3_2_place_iop.odb`` as r22 (SHA-1 28ef0cca), so its pin
table is r22's. The router peaked at 36.8 GB, 78.0% of the machine, against
the 75% aimed at.

Against r20 the synthesized netlist has 2,360 fewer cells (131,504 against
133,864) and 17 more registers (13,547 against 13,530), the new step
reference and its flag. Where synthesis made the cell difference was not
traced.

Sign-off
--------

``scripts/signoff_all.sh --record`` on the base layout ended::

   SIGNOFF PASS beacon_cru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's checks passed: the clock check, the area check (utilization
54.5%, outline 4.500, SLVT share 11.2%), the scan shift through 8 of 8
chains of the final netlist, the four-state run and the views, whose pin
table matched the final database.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r22 (release 1.6)
     - r20 (release 1.5)
   * - setup, worst
     - +19.4 ps (func, SS)
     - +32.0 ps (func, SS)
   * - hold, worst
     - +9.7 ps (FF, func and shift)
     - +10.6 ps (FF, func and shift)
   * - ``clk_q`` insertion, skew at SS
     - 414.8, 76.2 ps
     - 416.7, 69.0 ps
   * - ``clk_h`` insertion, skew at SS
     - 375.3, 67.2 ps
     - 369.7, 62.1 ps
   * - ``clk_s`` insertion, skew at SS
     - 288.6, 57.3 ps
     - 278.6, 54.3 ps
   * - crossing pairs at SS
     - s to h 43.0, h to q 46.1, q to h 36.7 ps
     - s to h 75.5, h to q 22.2, q to h 7.3 ps
   * - worst slew
     - 277.4 ps at SS (limit 320)
     - 280.6 ps at SS
   * - clock-pin slew at TT
     - 51.3 ps (limit 60)
     - 51.4 ps
   * - IR drop
     - 1.74% VDD, 1.56% VSS
     - 1.74% VDD, 1.57% VSS
   * - power at TT, workload
     - 64.0 mW
     - 63.5 mW
   * - wire
     - 548,023 um
     - 554,213 um
   * - cell area, utilization
     - 18,129 um2, 54.5%
     - 18,387 um2, 55.2%

At FF the insertions and skews are 195.8 and 35.6 ps (``clk_s``), 235.0 and
42.7 ps (``clk_h``) and 270.5 and 50.3 ps (``clk_q``), and the pairs 13.7,
33.9 and 26.5 ps. The workload that sign-off's power figure runs on now
plays the evenly spaced comb, so the power figures of r20 and r22 come from
different stimulus.

The worst setup path is again in the first halfband, from
``u_mixer_halfband1.outer_product[0]`` to ``pair_q_new[15]`` at ``clk_s``.
The worst hold path is the scan input of
``u_pilot_extractor.holding_i[15][21]``, launched by ``holding_i[15][22]``.

The ``clk_s`` to ``clk_h`` pair, 4.5 ps inside its limit in r20, is 37.0 ps
inside now. The ``clk_q`` skew moved the other way: 76.2 ps at SS is 3.8 ps
inside its 80 ps limit, and ``clk_q`` insertion is 5.2 ps inside its 420 ps
budget. Why the tree came out this way was not traced.

Not checked
-----------

- The DRC deck ran on 86 of the die's 430 windows, as sign-off draws them.
- A second ``make signoff`` on the built tree was not run. ``flow-route``
  runs the global-route hold pass on every call, so it would route again.
- The ECO path of ``make signoff`` was not exercised, since the base passed.
- r22 was not repeated, so whether its global route and detailed route
  repeat from a second clean checkout was not shown this time.
