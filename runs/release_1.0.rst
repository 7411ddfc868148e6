Release 1.0
===========

Release 1.0 of ``beacon_cru`` is commit 00e4c90.

The release run is run r13 (``runs/signoff_r13.rst``): one ``make signoff
SIGNOFF_ARGS=--record JOBS=12`` from a fresh clone of main, whose head was
00e4c90, in an empty build folder. It built every stage from synthesis to
GDS, the sign-off, the project's checks and the hand-off views on that
commit. The commits after 00e4c90 add the run's records and documents only;
none changes a file that the flow, the sign-off or the views read, except
``runs/signoff.csv``, which holds the run's own recorded figures.

Verdict and figures
-------------------

``make signoff`` on 00e4c90::

   SIGNOFF PASS beacon_cru: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - README
   * - setup slack, worst
     - +21.3 ps (func, SS)
     - +21.3 ps
   * - hold slack, worst
     - +9.0 ps (FF, func and shift)
     - +9.0 ps
   * - worst slew at SS
     - 277.1 ps (limit 320)
     - 277.1 ps
   * - clock-pin slew at TT
     - 49.88 ps (limit 60)
     - 49.88 ps
   * - IR drop
     - 1.73% VDD, 1.56% VSS
     - the same
   * - cell area, utilization
     - 18,038 um2, 54.3%
     - the same
   * - power at TT
     - 63.4 mW
     - 63.4 mW

Each figure was compared with the README's table of targets after the
README was written from the run; no disagreement was left.

Project checks on the release run:

- clock check: fails on ``clk_q`` insertion at SS, 423.8 ps against 420 ps,
  listed open in the README after three attempts; every other insertion,
  skew and crossing pair passes at SS and FF;
- area check, scan shift through all eight chains (437 s) and the
  four-state run: pass;
- ``make views``: every view built and every view check passed (GDS,
  netlists and SPEF equal to their sources, LEF read back with 254 pins,
  the four standalone SDCs with the same endpoints and slacks within
  0.001 ps, the models within 0.1 ps of flat timing at SS and FF, the pin
  table equal to ``doc/pin_order.csv``); ``make views-faults`` then failed
  each view check on its bad input and passed.

``make signoff`` exits with an error on this run, since the clock check is
one of the project checks that it runs.

The release bars
----------------

With every sign-off check passing, the release bars were applied to r13's
build, from the checkout at commit e32d126 (00e4c90 with r13's figures in
``runs/signoff.csv``), on 8 cores and into a folder of its own::

   signoff run signoff/beacon_cru.toml --release -j 8 --out OUT

OUT being a folder outside the checkout. It ran beside the views and took
about 63 minutes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 12 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS beacon_cru: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The locked limits were compared (the clone of r13 had no locked copy
beside it), the project's fault (``tests/faults/status_not_reset.patch``)
was caught by the four-state run, and the main figures matched
``runs/signoff.csv``. The fault's copy of the project left out 88 built
files of over 1 MB, which that fault does not read.

What stays open at release 1.0 is listed in the README: ``clk_q``
insertion at SS in the project's clock check (423.8 ps against 420), the
detailed router's memory (87.7% of the machine against an aim of 80%), the
20 ps margins aimed at, and the ECO stage's route, which r13 did not
need.
