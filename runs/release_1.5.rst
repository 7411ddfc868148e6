Release 1.5
===========

Release 1.5 of ``beacon_cru`` is commit e5903af. Its RTL is release 1.4's with
the fix of ``runs/rtl_fixes_1_5.rst``: in tracking, every pilot's residual is
taken against pilot 0's before the wrap, so a phase common to all pilots no
longer reaches it.

Its layout is run r20 (``runs/signoff_r20.rst``), one ``make signoff
SIGNOFF_ARGS=--record JOBS=12`` in an empty build folder of a fresh clone of
commit 1084217. The base layout passed, so no ECO ran. Commit e5903af is
1084217 plus the run's recorded figures in ``runs/signoff.csv``.

Release run
-----------

The release bars were applied to the same build, from the checkout at commit
e5903af, on 12 cores, into a folder outside the checkout::

   signoff run signoff/beacon_cru.toml --release -j 12 --out OUT

It took 22 minutes and ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  routing      6 of 6 items passed, 1090 s
   PASS  rtl          7 of 7 items passed, 1316 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 2 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS beacon_cru: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The lock was compared in this run, the project's fault
(``tests/faults/status_not_reset.patch``) was caught, and the main figures
matched ``runs/signoff.csv``.

Figures
-------

The figures are the r20 column of the README's table of targets.

.. list-table::
   :header-rows: 1

   * - figure
     - r20
   * - setup slack, worst
     - +32.0 ps (func, SS)
   * - hold slack, worst
     - +10.6 ps (FF, func and shift)
   * - worst slew
     - 280.6 ps at SS (limit 320)
   * - clock-pin slew at TT
     - 51.4 ps (limit 60)
   * - ``clk_q`` insertion, skew at SS
     - 416.7 ps, 69.0 ps (limits 420 and 80)
   * - ``clk_s`` to ``clk_h`` pair at SS
     - 75.5 ps (limit 80)
   * - IR drop
     - 1.74% VDD, 1.57% VSS (estimates)
   * - cell area, utilization
     - 18,387 um2, 55.2%
   * - power at TT, workload
     - 63.5 mW (an estimate)

Not checked
-----------

- The DRC deck ran on 86 of the die's 430 windows in both runs.
- The ``clk_s`` to ``clk_h`` pair is 4.5 ps inside its limit, and ``clk_q``
  insertion 3.3 ps. A rebuild that routes differently can move such figures,
  as the rebuild of release 1.1 moved them by up to 2.3 ps.
- The views are those that ``make signoff`` built and checked in run r20.
  The release run does not judge them.
