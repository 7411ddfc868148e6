RTL fix of release 1.5
======================

Release 1.5 carries one RTL fix into a new layout, run r19
(``runs/signoff_r19.rst``). Two faults had one cause: the tracking fit met a
phase common to every pilot that the acquisition fit never sees.

Cause
-----

Acquisition unwraps the steps between pilots adjacent in frequency, and its
weights sum to zero, so it ignores a phase common to all pilots. The tracking
residual ``wrap(phi_k + n_k d_pred / 1024)`` did not. Two sources give every
pilot half a turn:

* ``mixer_halfband1`` restarts its sign at pair 0, and the decimated samples
  are taken on the ``clk_q`` grid, so the baseband carries ``(-1)^e0``. After
  a release of the resets with one parity of ``e0`` every pilot reaches the
  FFT turned by half a turn.
* The eight-bin comb of the tracker notes has every bin at 4 modulo 8.
  Acquisition resolves ``d`` only modulo 128 T, and the 128 T alias turns
  every pilot by ``n_k / 8`` turns, an odd number of half turns. The timing
  phase at an acquisition includes where the window grid falls against the
  comb, so half of all offsets land on the alias.

With every residual near half a turn, the per-pilot wrap sent some residuals
to +1/2 and the others to -1/2, and the innovation ran towards its
saturation at half a T.

Fix
---

``comb_fit`` keeps the residual of pilot 0 (the window's first phase) and, in
tracking, takes every residual against it before the wrap:
``r_k = wrap(u_k - u_0)`` with ``u_k = phi_k + n_k d_pred / 1024``. Because the
weights sum to zero, the fit is unchanged bit for bit wherever no residual
wraps, and a common phase from any source never reaches the wrap. The
subtraction is one more operand of the stage 2 adder, so the fit still
closes in cycle 39 and the loop latency stays 209 cycles. Tracking is now
right for prediction errors below ``512 / max |s_k - s_0|`` periods, 4 T for
the eight-bin comb, against 0.80 T before. The model (``model/tracker.py``)
takes the same reference, and the tracker notes state the signal model with
its common phase, the ranges of both modes and the mixer sign.

Tests
-----

Two new parts of the bench's acquire run (``+test=acquire``) and one tracker
unit case, each run on the design before and after the fix. The bench parts
judge every tracking update against its own acquisition with a tolerance of
0.05 T.

.. list-table::
   :header-rows: 1

   * - test
     - before the fix
     - after the fix
   * - ``release_phase``: 16 releases of the resets, pair 0 on each
       ``clk_s`` edge of the ``clk_q`` cycle four times, comb of bins -64 to
       +60, +-30 LSB noise, largest move over 30 updates
     - 8 of 16 releases fail (pair 0 on edge 0 or 2), by 0.13 to 0.47 T
     - all 16 hold, worst 0.020 T
   * - ``comb_alias``: eight-bin comb, four outages of four windows with a
       128 T move in each, largest move after each of five acquisitions
     - the acquisitions after outages 1 and 3 fail, by 0.078 and 0.135 T
     - all 5 hold, worst 0.002 T
   * - ``tests/unit/tracker`` case ``common_phase``: every pilot turned by
       half a turn, 0.005 turn noise, a 128 T step in a loss, compared word
       for word with the model
     - fails from window 2
     - 400 updates match
   * - model reference: acquisition, then the tracking fit, at 1024 offsets
       over the comb's period, pilots in phase and turned by half a turn
     - 203 of 2048 wrong, up to 2.3 T
     - innovation below 0.1 ps at all 2048

The other bench runs and the six other tracker cases pass. Of the bench's
vector files only ``staggered/expect.hex`` changed. Its uneven comb (gaps of 4
to 7 bins) is acquired there outside acquisition's range, so the residuals
against the acquired value form a sawtooth and the tracking updates differ
from the old fit's. Coverage is 99.7% of lines and 99.1% of branches, and the
runs catch 29 of 30 drawn mutants and 17 of 20 in control logic, with the same
four survivors as before.

What stays open
---------------

* A comb with unequal gaps is acquired right only for timing phases within
  ``512 / g`` of zero, where ``g`` is its largest gap. The fix does not
  change that, and the tracker notes state it. The staggered run's comb is
  such a comb.
* ``comb_alias`` detects the fault with its +-2 LSB of noise by 0.078 T
  against the 0.05 T tolerance. Without noise the old design moved only
  0.035 T after the first outage.
* The bench parts judge each update against its own acquisition and are
  not compared with the model word for word. The acquired value itself is
  not checked there.
