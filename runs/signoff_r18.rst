Run r18
=======

Run r18 lays out the RTL of release 1.3 again, this time with one ``make
signoff`` of a clean checkout. Its base layout passed sign-off and every
project check, so the hold ECO did not run. It is release 1.4
(``runs/release_1.4.rst``).

How it was run
--------------

In an empty build folder of a fresh clone of commit ba74662, with 15 cores
and 47 GiB::

   make signoff SIGNOFF_ARGS=--record JOBS=12

It ended with exit status 0 after 7,744 s (2 h 9 min), about 90 minutes of
it in the flow. Since release 1.3 the flow inputs changed in two places. The
ECO decision (``scripts/eco_needed.py``) now also takes a hold miss in both
modes at the same corner and endpoint, as r17 had, and runs the ECO in
functional mode at a 2 ps hold margin. The tree stage numbers its own leaves
by pin name (below).

A first start from commit 88c2e7e was stopped at global route. Its placement
database was byte for byte r17's, and its tree stage logged the same figures,
but the tree's database differed. The stage named the crossing registers' own
leaves (``clkbuf_late_*``, ``clkbuf_early_*``, ``clkbuf_delayed_*``) in the
order of the text of their pin handles, which is an address, so the same
buffers came out with other numbers. Global route then counted 1,140,904
vias against r17's 1,140,774. Commit ba74662 sorts them by pin name. In the
second start, a separate run of the tree stage on r18's placement, on 8
threads, wrote the same ``4_1_cts.odb`` as the flow (MD5 5cb48993).

Flow
----

Stage figures from ``scripts/run_stages.py`` on the run's logs. Memory is the
stage's peak resident set against the machine's 48,327 MiB.

::

   stage                      elapsed  peak GB  of RAM  odb sha1              notes
   1_1_yosys_canonicalize        0.0m      0.1    0.2%  -
   1_2_yosys                     6.8m      0.8    1.7%  -
   1_synth                       0.3m      1.0    2.2%  8a0a83f8f11cd0b79128
   2_1_floorplan                 0.5m      1.3    2.8%  990e5cfcac4fef9c4233
   2_2_floorplan_macro           0.2m      0.9    1.8%  d4f2186c8c84106f2e03
   2_3_floorplan_tapcell         0.2m      0.8    1.6%  0289068e378987bfefb6
   2_4_floorplan_pdn             0.2m      0.9    2.0%  fb8c403fb3ba98fd0d4d
   3_1_place_gp_skip_io          0.8m      1.1    2.2%  d8a19486bd65bba9f2e0
   3_2_place_iop                 0.2m      0.9    1.8%  366e2b9eead3dee2ca99
   3_3_place_gp                  8.1m      2.4    5.1%  bcb929c8efad8a14d031
   3_4_place_resized             1.1m      1.5    3.2%  8f9f5e0fff728a98e919
   3_5_place_dp                  1.8m      1.5    3.2%  75010265d8ea7bf29ec7
   4_1_cts                      11.0m      4.0    8.4%  4d9b2995ceb59790e2c6
   4_2_shift_hold                2.2m      2.7    5.7%  12c8da7aa08a653d1730
   5_1_grt                       7.9m      4.5    9.6%  56ee3810690a4ceb919f  overflow 0
   5_1_grt_shift_hold            3.1m      3.5    7.5%  2ae7a625d400cae505f9  overflow 0
   5_2_route                    40.0m     37.5   79.5%  3c01d0fbfa61c345c59c  violations first pass 39259, last 0 after 7 passes, router peak 37.5 GB
   5_3_fillcell                  0.2m      1.2    2.5%  c4bd83a0a84fad3e902f
   6_1_fill                      0.2m      1.0    2.2%  c4bd83a0a84fad3e902f
   6_1_merge                     0.2m      1.0    2.2%  -
   6_report                      5.4m      5.3   11.3%  -

Synthesis to detailed placement wrote r17's databases (same SHA-1). The tree
stage and the shift hold repair logged r17's figures line for line. From
global route on the two runs differ a little: the pass on global-route
parasitics added 253 hold buffers (r17 258), and the detailed router's first
pass left 39,259 violations (r17 38,923) and the seventh none. The router's
peak of 37.5 GB is 79.5% of the machine, against the 75% aimed at. The flow
ran about 40 minutes faster than r17's on the same machine, with the same
thread counts.

Sign-off
--------

``scripts/signoff_all.sh --record`` on the base layout ended::

   PASS  slack        42 of 42 items passed, 404 s
   PASS  drc          3 of 3 items passed, 702 s
   PASS  routing      6 of 6 items passed, 1160 s
   PASS  rtl          7 of 7 items passed, 1179 s
   SIGNOFF PASS beacon_cru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's checks passed: the clock check, the area check (utilization
55.9%, outline 4.500, SLVT share 13.9%), the scan shift through 8 of 8
chains of the final netlist, the four-state run and the views.

Hold is met by 0.07 ps at FF, in both modes, on the scan path that r17
missed by 1.03 ps: ``newer_sum[26]`` (LVT) to the scan input of
``word_data[5]``. No ECO was needed, but that is the thinnest margin of the
release. r17's swap of the launching register to its RVT twin gave that path
+7.9 ps. The swap was not applied to r18.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r18 (release 1.4)
     - r17 ECO (release 1.3)
   * - setup, worst
     - +7.5 ps (func, SS)
     - +7.4 ps (func, SS)
   * - hold, worst
     - +0.07 ps (FF, func and shift)
     - +3.1 ps (FF, func and shift)
   * - ``clk_q`` insertion, skew at SS
     - 418.3, 73.0 ps
     - 418.6, 73.0 ps
   * - ``clk_h`` insertion, skew at SS
     - 378.6, 73.9 ps
     - 377.9, 73.5 ps
   * - ``clk_s`` insertion, skew at SS
     - 305.7, 62.6 ps
     - 306.3, 63.8 ps
   * - worst slew
     - 297.6 ps at FF (limit 320)
     - 318.4 ps at FF
   * - clock-pin slew at TT
     - 40.2 ps (limit 60)
     - 43.1 ps
   * - IR drop
     - 1.73% VDD, 1.85% VSS
     - 1.73% VDD, 1.84% VSS
   * - power at TT, workload
     - 63.8 mW
     - 63.8 mW
   * - wire
     - 566,096 um
     - 566,167 um

The worst setup path is the same in both: 30 cells from
``u_mixer_halfband1.middle_difference[5]`` to ``outer_product[15]`` at
``clk_s``, whose capture register is LVT.

Not checked
-----------

- The DRC deck ran on 86 of the die's 430 windows, as sign-off draws them.
- A second ``make signoff`` on the built tree was not run. ``flow-route``
  runs the global-route hold pass on every call, so it would route again.
- The ECO path of ``make signoff`` was not exercised, since the base passed.
  Its decision for r17's miss is a unit case (``tests/cases/eco_decision``).
