Release 1.3
===========

Release 1.3 of ``beacon_cru`` is commit 75d5ac3. It carries the three RTL
fixes of ``runs/rtl_fixes_1_3.rst``: the DCO correction's sign, whole register
reads during an update, and the window parity.

Its layout is run r17's hold ECO variant (``runs/signoff_r17.rst``): the flow
from a fresh clone of commit 2041cba, the hold ECO at commit 008ae35, and
``make signoff-eco SIGNOFF_ARGS=--record JOBS=12``, which ended ``SIGNOFF PASS
beacon_cru: 29 passed`` with every project check and the views passing.
Commit 75d5ac3 is 008ae35 plus the run's recorded figures in
``runs/signoff.csv``. It is not one ``make signoff`` of a clean checkout, and
such a run of 75d5ac3 has not been made.

Release run
-----------

The release bars were applied to the same build, from the checkout at commit
75d5ac3, on 12 cores, into a folder outside the checkout::

   signoff run signoff/beacon_cru.toml --release -D variant=eco -j 12 --out OUT

It took 31 minutes and ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rtl          7 of 7 items passed, 1786 s
   PASS  routing      6 of 6 items passed, 1826 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 4 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS beacon_cru: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The lock was compared in this run, the project's fault
(``tests/faults/status_not_reset.patch``) was caught, and the main figures
matched ``runs/signoff.csv``.

Figures
-------

The figures are the r17 ECO column of the README's table of targets.

.. list-table::
   :header-rows: 1

   * - figure
     - r17 ECO
   * - setup slack, worst
     - +7.4 ps (func, SS)
   * - hold slack, worst
     - +3.1 ps (FF, func and shift)
   * - worst slew
     - 318.4 ps at FF (limit 320)
   * - clock-pin slew at TT
     - 43.1 ps (limit 60)
   * - ``clk_q`` insertion, skew at SS
     - 418.6 ps, 73.0 ps (limits 420 and 80)
   * - IR drop
     - 1.73% VDD, 1.84% VSS (estimates)
   * - cell area, utilization
     - 18,666 um2, 55.9%
   * - power at TT
     - 63.8 mW (an estimate)
   * - update interval, loop latency
     - 128 and 209 ``clk_q`` cycles

Changes at the ports
--------------------

- A slow sample clock now raises the DCO word and, with positive scales, the
  LO words. With release 1.2's RTL the correction had the opposite sign.
- The last ``clk_q`` edge at which a register write still reaches an update
  is given in the tracker notes' register section (18 edges before
  ``out_valid`` for ``DCO_GAIN`` and ``CONTROL``, 7 for the LO scales, 4 to 1
  for the bases).
- The pin placer moved ``rst_q_n`` to 26.604 um and ``rst_h_n`` to 36.780 um
  on the west edge (release 1.2: 21.420 and 42.156), and the other test pins
  of that region by one slot (``doc/pin_order.csv``).
- The minimum ``rst_q_n`` pulse is two ``clk_q`` cycles.
