Trial r15
=========

Trial r15 asks whether the shift hold repair on global routing's parasitics
(``flow/grt_shift_hold.tcl``) removes, before the detailed route, the hold
miss that run r14 left to the ECO stage. It is a trial, not a whole run: it
starts from a copy of run r14's tree-stage database and signs off only some
checks.

What ran
--------

A fresh clone of commit e8970d9 was given a copy of r14's build up to the
tree stage (``4_cts.odb``, byte for byte r14's). Each later stage then ran by
ORFS's own step targets, with the flow's settings, on 12 threads and with
jemalloc preloaded for routing:

1. global route and its repairs (stock stage), 9.3 min, 4.4 GB;
2. the shift hold pass at an 18 ps margin, 4.4 min, 3.5 GB;
3. detailed route, 62.9 min, peak 38,585,320 kB (37.7 GB, 79.8% of the
   machine's 48,327 MB);
4. fill, final report and GDS;
5. ``signoff run signoff/beacon_cru.toml --only
   parasitics,slack,electrical,clocks -j 12`` into a folder of its own;
6. the project's clock check on sign-off's SS and FF extraction, and the
   area check.

The step targets run no dependency check. ``make flow-route
GRT_SHIFT_HOLD_MARGIN=18`` runs the same three routing commands in that
order, but it was not used here: in the clone, ORFS's own dependency check
started synthesis again, and that attempt was stopped within a minute.

Figures
-------

Global route repeated r14's repairs exactly (30 buffers for setup, 165 hold
buffers, no overflow). The shift hold pass then read::

   [INFO FLW-0860] Shift port budgets count from u_fft.bin_q_new[9]$_DFF_P_/CLK.
   worst slack min 6.38
   [INFO RSZ-0046] Found 255 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 263 hold buffers.
   worst slack min 17.87
   worst slack max 168.57

Detailed route: 36,442 violations after the first pass (r14: 36,325), 3,753,
2,524, 46, 4, 4 and 0 after the seventh.

Partial sign-off::

   PASS  electrical   13 of 13 items passed, 505 s
   PASS  parasitics   3 of 3 items passed, 507 s
   PASS  slack        42 of 42 items passed, 508 s
   SIGNOFF PARTIAL beacon_cru (not signed off): 4 passed; not run: ...

(``clocks`` passed as well.) Against run r14 and run r14 ECO:

.. list-table::
   :header-rows: 1

   * - figure
     - r14
     - r14 ECO
     - r15 trial
   * - hold, shift, FF
     - -3.0 ps (``scan_in[4]``)
     - +9.2 ps
     - +11.0 ps (``scan_in[4]``)
   * - hold, func, FF
     - +9.2 ps
     - +9.2 ps
     - +11.3 ps
   * - setup, worst
     - +23.5 ps (func, SS)
     - +23.5 ps
     - +22.2 ps (func, SS)
   * - slew, worst at SS
     - 273.3 ps
     - 296.5 ps
     - 270.3 ps
   * - clock-pin slew at TT
     - 49.78 ps
     - 49.78 ps
     - 51.75 ps
   * - ``clk_q`` insertion, skew at SS
     - 416.8, 67.0 ps
     - the same
     - 417.2, 68.4 ps
   * - detailed route, peak memory
     - 81.3 min, 77.9%
     - no route
     - 62.9 min, 79.8%

The former miss, ``scan_in[4]`` to the CORDIC register's scan input, is
again the worst shift hold endpoint at FF, now at +11.0 ps. The clock
check read at SS ``clk_s`` 280.4 and 52.0 ps, ``clk_h`` 374.4 and 73.4 ps,
``clk_q`` 417.2 and 68.4 ps, pairs 46.8, 38.5 and 15.6 ps, and at FF
``clk_s`` 190.3 and 32.1 ps, ``clk_h`` 234.1 and 44.5 ps, ``clk_q`` 274.9 and
53.9 ps, pairs 16.5, 40.8 and 12.1 ps; it passed. The area check read utilization 54.3%, outline 4.500:1 and SLVT
share 9.6%.

Not run on r15: the other sign-off checks (DRC, LVS, routing, IR, equivalence,
the bench and gate-level bench among them), the scan shift, the four-state
run and the views. The detailed router's peak came within 0.2 points of the
80% aim.

Decision
--------

The flow now runs the pass by default (``GRT_SHIFT_HOLD_MARGIN = 18`` in
``flow/flow.mk``). A whole ``make signoff`` of the head from a clean
checkout has not been run with it; release 1.1 (commit 5f73fa1) was built
without it, and its checkout rebuilds r14 and the ECO.
