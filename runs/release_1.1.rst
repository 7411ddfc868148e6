Release 1.1
===========

Release 1.1 of ``beacon_cru`` is commit 5f73fa1.

Its layout is run r14 ECO (``runs/signoff_r14_eco.rst``):

1. run r14 (``runs/signoff_r14.rst``), one ``make signoff
   SIGNOFF_ARGS=--record JOBS=12`` in an empty build folder of a fresh clone,
   synthesis to placement on commit 0d588f5 and the tree onward on commit
   57b2058;
2. ``make flow-eco ECO_FIX=swap ECO_MODE=shift`` on r14's final database
   (commit 4bd9c2e), which swapped one hold buffer in place;
3. ``make signoff-eco SIGNOFF_ARGS=--record JOBS=12`` (commit 4bd9c2e).

None of the commits from 0d588f5 to 5f73fa1 changes a file that synthesis or
placement reads, and those after 57b2058 change no file that the flow reads
before the ECO stage, so that ``make signoff`` on 5f73fa1 rebuilds r14 and
the two ECO commands then rebuild the release. This was not run again from
a clean checkout of 5f73fa1. Commit 5f73fa1 took out the pending row for
the mended hold miss and holds the ECO run's recorded figures in
``runs/signoff.csv``. Later commits add the records, and an optional hold
pass after global routing that is off unless ``GRT_SHIFT_HOLD_MARGIN`` is
given.

Verdict and figures
-------------------

``make signoff-eco`` reported every item of every check passing, and
failed only because the pending row for the mended miss was still listed.
With the row taken out, the release bars were applied to the same build,
from the checkout at commit 5f73fa1, on 8 cores, into a folder outside the
checkout::

   signoff run signoff/beacon_cru.toml --release -D variant=eco -j 8 --out OUT

It took about 48 minutes::

   PASS  slack        42 of 42 items passed, 721 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 5 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS beacon_cru: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The locked limits were compared, the project's fault
(``tests/faults/status_not_reset.patch``) was caught, and the main figures
matched ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - r14 ECO
   * - setup slack, worst
     - +23.5 ps (func, SS)
   * - hold slack, worst
     - +9.2 ps (FF, func and shift)
   * - worst slew at SS
     - 296.5 ps (limit 320), at the scan input that the swapped cell drives
   * - clock-pin slew at TT
     - 49.78 ps (limit 60)
   * - IR drop
     - 1.73% VDD, 1.56% VSS (estimates)
   * - cell area, utilization
     - 18,025 um2, 54.3%
   * - power at TT
     - 63.4 mW (an estimate)

Project checks on r14 ECO, each passing:

- clock check at SS and FF: ``clk_q`` insertion 416.8 ps at SS against 420,
  skew 67.0 ps; every other insertion, skew and crossing pair inside its
  limit;
- area check (utilization 54.3%, outline 4.500:1, SLVT share 9.6%), scan
  shift through all eight chains (344 s), four-state run;
- ``make views`` with every view check, and ``make views-faults``, which
  failed each view check on its bad input.

What stays open at release 1.1 is listed in the README: a clean ``make
signoff`` alone still ends on the hold miss that the ECO mends, the 20 ps
margins aimed at on the insertions and skews, the ECO stage's route mode,
and a reset case where the extractor and the model part.

Rebuild from a clean checkout
-----------------------------

Release 1.1 was built once more from a fresh clone of commit 5f73fa1, in an
empty build folder, with the three commands above and ``JOBS=12``, on a
machine of the same kind (15 cores, 48 GiB). The verdicts held:

- ``make signoff`` ended ``SIGNOFF FAIL`` on slack alone, with
  ``fail hold/shift/FF: -0.002498 ns`` on the same endpoint (``scan_in[4]``
  to ``u_pilot_extractor.u_cordic.stage_y[7][0]$_DFF_P_/SI``, 1 of 27,290),
  where r14 read -0.003022 ns. Every project check and the views passed.
- ``make flow-eco`` swapped the same cell (``hold19829`` from
  ``BUFx2_ASAP7_75t_R`` to ``HB2xp67_ASAP7_75t_R``, hold -2.5 to +39.0 ps).
- ``make signoff-eco`` gave ``SIGNOFF PASS beacon_cru: 29 passed``, and every
  project check and view check passed.

Synthesis through global route repeated r14's figures (8,034 hold buffers at
the tree, 2,619 in the shift hold pass, 17.26% of global-route resources, 16
slew violations, 30 setup and 165 hold buffers after global route). Detailed
route took 40.7 min, peaked at 37,645 MB and ended with other wires, so the
signed-off figures moved:

.. list-table::
   :header-rows: 1

   * - figure
     - r14 ECO
     - rebuild
   * - setup, worst
     - +23.5 ps
     - +21.8 ps
   * - hold, worst
     - +9.2 ps
     - +10.6 ps
   * - ``clk_s`` insertion, skew at SS
     - 278.6, 50.5 ps
     - 280.6, 52.4 ps
   * - ``clk_h`` insertion, skew at SS
     - 374.5, 73.3 ps
     - 376.7, 75.6 ps
   * - ``clk_q`` insertion, skew at SS
     - 416.8, 67.0 ps
     - 416.3, 66.9 ps
   * - pairs s to h, h to q, q to h at SS
     - 47.2, 39.1, 16.9 ps
     - 47.3, 39.0, 15.6 ps
   * - wire length
     - 545,253 um
     - 545,516 um
   * - detailed route, first pass
     - 36,325 violations
     - 36,679 violations

The figures moved by up to 2.3 ps. Why detailed routing differed, and what
repeats now, is in ``runs/signoff_r16.rst``.
