RTL fix of release 1.6
======================

Release 1.6 carries one RTL fix into a new layout, run r22
(``runs/signoff_r22.rst``). Acquisition could end in a false lock at the edge
of its range for an evenly spaced comb, and at most timing phases for a comb
with unequal gaps. Both came from one cause.

Cause
-----

Acquisition unwrapped the pilot phases in frequency order by wrapping every
step between neighbours alone to half a turn and summing the steps, and it
joined the two segments with the step across zero, wrapped alone too. The
result agrees with the pilots only while every step stays clearly below half
a turn, that is for ``|d| < 512 / g`` with ``g`` the largest gap. A reset or
an outage leaves the timing phase anywhere in 1024 T, so that condition is
not the user's to hold.

* With equal gaps every true step is the same. Near ``d = +-512 / g`` each is
  close to half a turn, and noise sends some to +1/2 and the rest to -1/2
  turn. The chain bends, the fit agrees with no alias, and tracking, which
  reaches only 4 T for the eight-bin comb, holds the false value.
* With unequal gaps the steps beyond ``512 / g`` wrap by different whole
  turns, so the fit agrees with the pilots only near ``d = 0``.

Fix
---

``comb_fit`` keeps the window's first phase step and wraps every later step,
and the step across zero, against it: ``t_k = t_1 + wrap(step_k - t_1)``.
When all gaps are equal every step differs from ``t_1`` by noise alone, so
only ``t_1`` wraps and picks one alias ``d + 1024 j / g``, which turns every
pilot by the same phase and which tracking holds. The change is one 16-bit
register, one flag and four adders in stage 2 and the link, so the fit still
closes in cycle 39, an update still comes every 128 cycles and the loop
latency stays 209 cycles. The model (``model/tracker.py``) makes the same
change.

No unwrapping in frequency order can resolve a comb with unequal gaps over
its whole period, so the pilot table now requires evenly spaced pilots, the
gap across zero included (interface, pilot table). The bench's workload comb
had gaps of 4 to 7 bins and is now bins -80 to +75 in steps of 5, which keeps
a pilot at bin 0 and pilots on odd and even bins. The config run's moved
pilot goes from one end of the comb to the other (bin -80 to +80) so that
both banks stay evenly spaced. The stimulus generator refuses a bank with
unequal gaps.

Tests
-----

Each test was run on the RTL and the model before and after the fix.

.. list-table::
   :header-rows: 1

   * - test
     - before the fix
     - after the fix
   * - bench ``comb_edge`` (part of ``+test=acquire``): eight-bin comb,
       +-30 LSB noise on a 1900 LSB peak, acquired after the reset and seven
       outages at 64.0, 63.9, 63.5, -63.7, -63.9, -64.0, 64.4 and -64.5 T,
       acquisition and updates judged against the signal's own timing phase
       modulo 128 T within 0.05 T
     - 8 of 8 acquisitions false, 2.04 to 63.86 T off
     - all 8 right, worst 0.0078 T
   * - ``tests/unit/tracker`` case ``acquisition_edge``: eight-bin comb,
       0.005 turn noise, acquisitions at the same kind of phases, compared
       word for word with the model
     - fails from window 0
     - 480 updates match
   * - model reference: fixed-point acquisition of noisy windows at 1000
       random timing phases and 42 within half a period of ``+-512 / g``,
       eight-bin and four-bin comb, 1.5e-3 and 5e-3 turn
     - 48 to 77 of 1042 false per comb and noise
     - none false, worst 0.084 T
   * - bench ``staggered``: six acquisitions of the workload comb
     - five of six false with the old comb (residuals up to 0.47 turn)
     - all six agree with the pilots (residuals 0.0012 turn at most)

A probe with the model at 4000 random timing phases, not part of the
project, gave the rates of false acquisition before the fix: 1.0% at 1.5e-3
turn of noise and 3.1% at 5e-3 turn for the eight-bin comb, 0.9% and 2.9% for
the four-bin comb, and none after it. Every other bench run and unit case
passes. ``make vectors`` rewrote the expected words of every run that uses the
workload comb (workload, the three acquire parts at 0.70, 1.00 and 5.00 ns,
holdover, config, restart and staggered); release_phase, comb_alias, sign and
register_sweep did not change. Coverage is 99.7% of lines and 99.1% of
branches, and the runs catch 29 of 30 drawn mutants and 17 of 20 in control
logic, with the same four survivors as before.

What stays open
---------------

* A bank with unequal gaps is not detected by the hardware. It breaks the
  interface's rule, and the tracker then acquires a false timing phase at
  most phases.
* The ``comb_edge`` part takes the signal's timing phase from the
  generator's own decimator and FFT models (an offset of 59.0 T), not from an
  independent source, and it is not compared with the model word for word.
