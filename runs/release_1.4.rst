Release 1.4
===========

Release 1.4 of ``beacon_cru`` is commit b66d0da. Its RTL is release 1.3's, with
the three fixes of ``runs/rtl_fixes_1_3.rst``: the DCO correction's sign, whole
register reads during an update, and the window parity.

Its layout is run r18 (``runs/signoff_r18.rst``), one ``make signoff
SIGNOFF_ARGS=--record JOBS=12`` in an empty build folder of a fresh clone of
commit ba74662. The base layout passed, so no ECO ran. Commit b66d0da is
ba74662 plus the run's recorded figures in ``runs/signoff.csv``.

Release run
-----------

The release bars were applied to the same build, from the checkout at commit
b66d0da, on 12 cores, into a folder outside the checkout::

   signoff run signoff/beacon_cru.toml --release -j 12 --out OUT

It took 19 minutes and ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  routing      6 of 6 items passed, 1028 s
   PASS  rtl          7 of 7 items passed, 1132 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 3 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS beacon_cru: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The lock was compared in this run, the project's fault
(``tests/faults/status_not_reset.patch``) was caught, and the main figures
matched ``runs/signoff.csv``.

Figures
-------

The figures are the r18 column of the README's table of targets.

.. list-table::
   :header-rows: 1

   * - figure
     - r18
   * - setup slack, worst
     - +7.5 ps (func, SS)
   * - hold slack, worst
     - +0.07 ps (FF, func and shift)
   * - worst slew
     - 297.6 ps at FF (limit 320)
   * - clock-pin slew at TT
     - 40.2 ps (limit 60)
   * - ``clk_q`` insertion, skew at SS
     - 418.3 ps, 73.0 ps (limits 420 and 80)
   * - IR drop
     - 1.73% VDD, 1.85% VSS (estimates)
   * - cell area, utilization
     - 18,666 um2, 55.9%
   * - power at TT, workload
     - 63.8 mW (an estimate)

Not checked
-----------

- The DRC deck ran on 86 of the die's 430 windows in both runs.
- Hold is met by 0.07 ps. A rebuild that routes differently can miss it, and
  ``make signoff`` would then try the swap ECO.
- The views are those that ``make signoff`` built and checked in run r18.
  The release run does not judge them.
