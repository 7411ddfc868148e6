Release 1.6
===========

Release 1.6 of ``beacon_cru`` is commit 43dcf2d. Its RTL is release 1.5's with
the fix of ``runs/rtl_fixes_1_6.rst``: acquisition wraps every phase step
between frequency neighbours, and the step across zero, against the window's
first step, so an evenly spaced comb is acquired at every timing phase. The
pilot table requires evenly spaced pilots.

Its layout is run r22 (``runs/signoff_r22.rst``), one ``make signoff
SIGNOFF_ARGS=--record JOBS=12`` in an empty build folder of a fresh clone of
commit d638fd7. The base layout passed, so no ECO ran. Commit 43dcf2d is
d638fd7 plus the run's recorded figures in ``runs/signoff.csv``.

Release run
-----------

The release bars were applied to the same build, from the checkout at commit
43dcf2d, on 12 cores, into a folder outside the checkout::

   signoff run signoff/beacon_cru.toml --release -j 12 --out OUT

It took 21 minutes and ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  routing      6 of 6 items passed, 986 s
   PASS  rtl          7 of 7 items passed, 1268 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 2 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS beacon_cru: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The lock was compared in this run, the project's fault
(``tests/faults/status_not_reset.patch``) was caught, and the main figures
matched ``runs/signoff.csv``.

Figures
-------

The figures are the r22 column of the README's table of targets.

.. list-table::
   :header-rows: 1

   * - figure
     - r22
   * - setup slack, worst
     - +19.4 ps (func, SS)
   * - hold slack, worst
     - +9.7 ps (FF, func and shift)
   * - worst slew
     - 277.4 ps at SS (limit 320)
   * - clock-pin slew at TT
     - 51.3 ps (limit 60)
   * - ``clk_q`` insertion, skew at SS
     - 414.8 ps, 76.2 ps (limits 420 and 80)
   * - ``clk_s`` to ``clk_h`` pair at SS
     - 43.0 ps (limit 80)
   * - IR drop
     - 1.74% VDD, 1.56% VSS (estimates)
   * - cell area, utilization
     - 18,129 um2, 54.5%
   * - power at TT, workload
     - 64.0 mW (an estimate)

Not checked
-----------

- The DRC deck ran on 86 of the die's 430 windows in both runs.
- The ``clk_q`` skew is 3.8 ps inside its limit, and ``clk_q`` insertion
  5.2 ps. A rebuild that routes differently can move such figures, as the
  rebuild of release 1.1 moved them by up to 2.3 ps.
- The views are those that ``make signoff`` built and checked in run r22.
  The release run does not judge them.
