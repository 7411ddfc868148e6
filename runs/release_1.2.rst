Release 1.2
===========

Release 1.2 of ``beacon_cru`` is commit 65a7dea.

Its layout is run r16 (``runs/signoff_r16.rst``), one ``make signoff
SIGNOFF_ARGS=--record JOBS=12`` in an empty build folder of a fresh clone of
commit 61bd4cd. Commit 65a7dea adds only the run's recorded figures in
``runs/signoff.csv``, so ``make signoff`` on a fresh clone of 65a7dea runs
the same flow and checks. That was not run a second time.

Verdict and figures
-------------------

Run r16 ended ``SIGNOFF PASS beacon_cru: 28 passed`` with no ECO stage, and
every project check and view check passed. The release bars were then
applied to the same build, from the checkout at commit 65a7dea, on 12 cores,
into a folder outside the checkout::

   signoff run signoff/beacon_cru.toml --release -j 12 --out OUT

It took 47 minutes::

   PASS  slack        42 of 42 items passed, 939 s
   PASS  rtl          7 of 7 items passed, 2771 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 6 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS beacon_cru: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The project's fault (``tests/faults/status_not_reset.patch``) was caught and
the main figures matched ``runs/signoff.csv``. The lock was not compared in
that run, because its checkout lay outside the project's workspace and had no
locked limits beside it. ``signoff lock`` from the project's own checkout
passed (``LOCK PASS``, 0 of 1 locked files missing or changed), and the limits
file is the same at 65a7dea as at the head.

.. list-table::
   :header-rows: 1

   * - figure
     - r16
   * - setup slack, worst
     - +22.1 ps (func, SS)
   * - hold slack, worst
     - +11.2 ps (FF, func and shift)
   * - worst slew at SS
     - 304.6 ps (limit 320)
   * - clock-pin slew at TT
     - 50.11 ps (limit 60)
   * - IR drop
     - 1.73% VDD, 1.56% VSS (estimates)
   * - cell area, utilization
     - 18,051 um2, 54.3%
   * - power at TT
     - 63.4 mW (an estimate)

Project checks on r16, each passing:

- clock check at SS and FF: ``clk_q`` insertion 410.4 ps at SS against 420,
  skew 62.9 ps; every other insertion, skew and crossing pair inside its
  limit;
- area check (utilization 54.3%, outline 4.500:1, SLVT share 9.6%), scan
  shift through all eight chains of the final netlist (406 s), four-state
  run;
- ``make views`` on r16's final database with every view check.

What stays open at release 1.2 is listed in the README: the detailed
router's memory (78.0% of the machine against 75%), the 20 ps margins aimed
at on the ``clk_q`` insertion and the ``clk_h`` and ``clk_q`` skews, and the
window parity case of the frozen RTL, whose fix exists as patches with a
netlist ECO stage that has not been routed or signed off.
