Tracker and output unit
=======================

The tracker (``tracker``) turns the 32 pilot phases of each window into one
estimate of the timing error of our sample clock against the central unit,
and the output unit (``output_unit``) turns that estimate into the DCO word
and the four LO words. Both run on ``clk_q``. The tracker contains three
blocks:

* ``comb_fit`` fits the timing error across the comb while the phases leave
  the CORDIC, one per cycle.
* ``kalman_filter`` keeps timing phase, frequency and drift, updates them once
  per window and predicts the next window. Two multipliers (``multiplier``)
  and one restoring divider (``divider``) are shared by a step sequencer.
* ``holdover`` writes one history entry per acquisition or Kalman update
  into two 256 x 64 macros (``sram_1rw``, fakeram_256x64) and reads them back
  when the pilots are lost. A prediction-only event writes none.

The register banks of all three sit behind ``clock_gate`` cells.

Signal model
------------

The timing error ``d`` is the delay of our samples against the central
unit's reference, so it grows while our clock is slow. A sample taken ``d``
late sees every pilot advanced by ``F_k d`` turns, where ``F_k`` is the
pilot's IF frequency, and the mixer (``exp(-j pi n / 2)``), the forward FFT and
the CORDIC keep that sign in ``ph_phase``. The fit therefore takes the
negated angle as the pilot's phase, ``phi_k = -ph_phase``. With the signed bin
``s_k`` (``ph_bin`` read as an 8-bit two's complement number) the IF frequency
is 614.4 MHz + 1.2 MHz ``s_k``. We measure ``d`` in sample periods ``T`` of
the 1228.8 MHz sample clock (813.8 ps), so that

.. math::

   \phi_k = c - \frac{n_k}{1024}\, d \ \text{turns}, \qquad n_k = 512 + s_k ,

where ``c`` is a phase common to all pilots. After a reset the decimator's
mixer sign makes ``c`` zero or half a turn, depending on the edge that
registers pair 0 (decimator notes, valid flags and resets). Neither fit
depends on ``c``.

All pilot frequencies are multiples of 1.2 MHz, so the comb repeats every
1024 T (833 ns). The timing phase is therefore kept modulo 1024 T and wraps
like a two's complement number. It includes where the window grid falls
against the comb, so after a reset or an outage it can take any value in
that period.

Comb fit
--------

The fit is a weighted sum of the pilots' phases, with the signed weights of
the table (``ph_weight``, 2^-16 T per turn). For a straight-line fit that
ignores a phase common to all pilots, the weights are

.. math::

   w_k = -1024\,\frac{n_k - \bar n}{\sum_j (n_j - \bar n)^2}\ 2^{16},

rounded, with the rounding residue taken out of one weight so that the
weights sum to exactly zero. The sum to zero is needed: it makes the fit blind
to a phase added to every pilot, which both modes rely on. For the
comb of 32 pilots eight bins apart (bins -124 to +124) the largest weight is
0.73 T per turn and the sum of squares is 6.0 (T per turn)^2.

The fit runs in one of two modes, chosen with the window's first phase.

* Tracking. Each pilot's residual against the predicted timing phase,
  ``u_k = phi_k + n_k d_pred / 1024``, is taken against the residual of
  pilot 0 (the window's first phase) and then wrapped alone to half a turn:
  ``r_k = wrap(u_k - u_0)``. The product ``n_k d_pred`` uses the
  prediction's bits 41 to 16, and only its low 26 bits are kept because the
  phase wraps every 1024 T. ``n_k d_pred / 1024`` is rounded half up to
  2^-16 turn. The fit ``e = sum w_k r_k`` is the innovation, the measured
  timing error less the prediction. Because the weights sum to zero,
  subtracting ``u_0`` leaves the fit unchanged wherever no residual wraps,
  and a phase common to all pilots never reaches the wrap.
* Acquisition. The phases are unwrapped in frequency order and fitted whole.
  The CORDIC delivers them in table order, which puts the positive bins
  (ascending) before the negative bins, although the negative bins come first
  in frequency. Each of the two runs is unwrapped as it arrives, starting from
  its own first phase. Every step between frequency neighbours is wrapped
  against the window's first step ``t_1``, not alone:
  ``t_k = t_1 + wrap(step_k - t_1)``. When the last negative phase is known,
  the positive run is moved by the whole turns ``L`` that join its first
  phase to the last negative phase, with the step across zero wrapped against
  ``t_1`` in the same way, and the fit adds ``L`` times the sum of the
  positive weights in one more multiply. With no negative bins ``L`` is 0.
  The fit is the timing error itself.

Tracking is right while every residual against pilot 0 stays below half a
turn, so for prediction errors below ``512 / m`` periods, where ``m`` is the
largest ``|s_k - s_0|``, less the margin that the phase noise takes. For the
eight-bin comb, with pilot 0 at bin 4, that is 4 T (3.3 ns).

The pilot table requires every gap ``g`` between frequency neighbours,
including the gap across zero, to be the same (interface, pilot table). Every
step then is ``-g d / 1024`` turns plus noise, up to whole turns, so the steps
differ from ``t_1`` by noise alone and never wrap against it, at any timing
phase. Only
``t_1`` itself is wrapped, which picks one of the aliases ``d + 1024 j / g``.
Acquisition therefore returns the value within ``512 / g`` of zero that
differs from ``d`` by whole multiples of ``1024 / g``, and a step at exactly
half a turn returns either of the two nearest. Because every ``n_k`` is the
same modulo ``g``, each such alias turns every pilot by the same phase
(half a turn per 128 T for the eight-bin comb, whose bins are all 4 modulo
8), so tracking holds it at every timing phase. Acquisition fails only when
the noise on two steps differs by half a turn, far beyond the budget's
5e-3 turn.

Modes
-----

Every window ends in one event, 37 cycles after its first phase leaves the
input register. A window timer restarts on every first phase and keeps
running when no phases arrive, so a window that never came still gives an
event 128 cycles after the last one. A window is good when all of these hold:

* 32 consecutive phases arrived from ``ph_first`` to ``ph_last``,
* ``ph_window_ok`` was set on all of them,
* the sum of ``ph_mag`` over the window reaches ``MAGNITUDE_THRESHOLD``,
* in tracking, the prediction was ready at the first phase,
* the window was fitted in the mode that the current state needs, and the
  filter was idle when the window closed.

.. list-table::
   :header-rows: 1

   * - State (``out_status[1:0]``)
     - Event with a good window
     - Event with a bad or absent window
   * - idle (0)
     - acquisition, reported as 1, then tracking
     - nothing, no update and no ``out_valid``
   * - tracking (2)
     - Kalman update, lost count cleared
     - prediction only; on the ``LOST_WINDOWS``-th bad window in a row,
       holdover, reported as 3 from that update on
   * - holdover (3)
     - prediction only; on the ``RETURN_WINDOWS``-th good window in a row,
       acquisition on that window, reported as 1, then tracking
     - prediction only, good count cleared

Acquisition sets the timing phase to the fit, the drift to zero and the
covariance to ``INITIAL_COVARIANCE`` on its diagonal. It keeps the frequency,
which is zero after a reset. After holdover it is the history's extrapolation
when the tracker returns after the third holdover event, and the filter's own
estimate when it returns on that event or earlier, in which case the history
values are dropped.
Every state except idle gives exactly one update per event, so ``out_valid``
comes every 128 cycles in steady state, in holdover too.

Kalman filter
-------------

The filter uses the constant-acceleration model per window and measures the
timing phase alone. We scale the state so that the three entries have similar
covariances: ``y0`` is the phase in 2^-32 T, ``y1`` the frequency in 2^-40 T
per window and ``y2`` the drift in 2^-48 T per window squared. The transition
then needs only shifts::

   y0 += (y1 >>> 8) + (y2 >>> 17)
   y1 += y2 >>> 8

The covariance ``P`` (six entries, symmetric) is stored in the scaled
coordinates and in the unit of ``MEASUREMENT_NOISE``, so only the ratios of
the noise registers matter. Per window:

#. Update with the gain computed at the end of the previous window:
   ``y_i += (K_i (e >>> 8)) >>> 20``, ``P_ij -= (P_0j (K_i >>> 8)) >>> 20``.
#. Correction for the output unit from the posterior state.
#. State prediction, ready for the next window's first phase.
#. Covariance prediction ``P = F P F' + diag(Q0, Q1, Q2)`` with the same shifts.
#. Gain ``K_i = (P_i0 q) >>> 16`` with ``q = floor(2^44 / max(P00 + R, 2^21 + 1))``.

Because the gain does not depend on the measurement, it is computed after the
prediction and waits for the next window. A window without a measurement
skips step 1 only. Every sum is saturated to its width, except the timing
phase, which wraps.

The multipliers are 32 x 24 bits. The innovation and the gains enter the
24-bit operand without their lowest 8 bits, which is why they are shifted
above. The sequencer counts steps from the cycle after the start.
Products appear three steps after their operands.

.. list-table::
   :header-rows: 1

   * - Step
     - Multiplier A
     - Multiplier B
     - Registers written
   * - 0
     - ``K0 e``
     - ``K1 e``
     -
   * - 1
     - ``K2 e``
     - ``K0 P00``
     -
   * - 2
     - ``K0 P01``
     - ``K0 P02``
     -
   * - 3
     - ``K1 P01``
     - ``K1 P02``
     - ``y0``, ``y1`` updated, or acquisition or holdover values loaded
   * - 4
     - ``K2 P02``
     - frequency term
     - ``y2``, ``P00``
   * - 5
     - phase term
     -
     - posterior written to the history, state predicted, ``P01``, ``P02``
   * - 6, 7
     -
     -
     - ``P11``, ``P12``, then ``P22``; the prediction is ready from step 6
   * - 8, 9
     -
     -
     - covariance prediction in two halves, ``F P`` in step 8 and then
       ``(F P) F' + Q`` in step 9, with every shifted term truncated; correction
       to the output unit
   * - 10 to 33
     -
     -
     - divider loaded, then 23 quotient bits
   * - 34, 35
     - ``P00 q``, ``P02 q``
     - ``P01 q``
     -
   * - 37, 38
     -
     -
     - ``K0``, ``K1``, then ``K2``; the sequencer stops

History and holdover
--------------------

Every acquisition and tracking update writes one 64-bit entry: bits 39 to 0
hold ``y1`` and bits 63 to 40 hold bits 41 to 18 of ``y0``. Entry i of 512
goes to macro ``i[0]`` at address ``i[8:1]``, round robin, so that both
macros can be read in the same cycle. A fill count (up to 512) is cleared by
reset, and entries from before the reset are never read.

On entry to holdover the reader takes the newest ``2^m`` entries, with
``2^m`` the largest power of two not above the fill count, two per cycle
(256 cycles for a full history). It sums the frequencies of the older and the
newer half separately (``S_old``, ``S_new``) and forms:

* the mean ``(S_old + S_new) >>> m``, and
* with ``HOLD_DRIFT`` set and ``m >= 1``, the frequency at the newest entry,
  mean plus ``(S_new - S_old) >>> (m - 1)``, and the drift
  ``((S_new - S_old) << 8) >>> (2m - 2)``.

The filter takes these values at the third holdover event after entry, for
every history length. Until then it coasts on its own last estimate. The DCO
word keeps updating once per window throughout. Without ``HOLD_DRIFT`` the
drift is set to zero. ``HOLD_DRIFT`` is read when the readback ends, not at the
next window event.

Output unit
-----------

The correction is formed in the filter's free multiplier slots (steps 4 and 5)
from the posterior state and the values of ``DCO_GAIN`` and the two shifts
taken at the window event that started the operation, with ``p = y0[41:10]`` (2^-22 T, signed) and
``f = y1[39:8]`` (2^-32 T per window)::

   c = sat32( ((f * DCO_GAIN[15:0]) >>> FREQUENCY_SHIFT)
            + ((p * DCO_GAIN[31:16]) >>> PHASE_SHIFT) )

The output unit then forms, with one 32 x 16 multiplier used on four
consecutive cycles and the four LO scales taken together in the cycle of the
correction::

   out_dco = DCO_BASE + c                          (mod 2^32)
   out_loN = LO_BASE_N + sat32((c * LO_SCALE_N) >>> 12)   (mod 2^32)

All five words, ``out_status`` and ``out_valid`` are registered and change
together. ``out_valid`` is high for one cycle per update. With the reset
values one DCO LSB is 2^-32 of the sample frequency (0.23 ppb), the frequency
term equals the estimated frequency offset and the phase term removes a
timing error with a time constant of 1024 windows (427 us). With positive
gains a slow sample clock makes ``d`` and ``f`` grow, so ``c`` is positive and
the DCO word rises, which speeds the clock up for a DCO whose larger word
raises the sample clock. The LO words move the same way with positive scales,
and a fast clock lowers all five words. The LO scales are signed with 2^-12 per unit, so 0x1000
applies the DCO correction unchanged.

Fixed-point formats and budget
------------------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - LSB
     - Range
   * - pilot phase, residual
     - 16 bits signed
     - 2^-16 turn
     - half a turn
   * - fit weight
     - 20 bits signed
     - 2^-16 T per turn
     - 8 T per turn
   * - unwrapped phase
     - 24 bits signed
     - 2^-16 turn
     - 128 turns
   * - fit, innovation
     - 48 bits, innovation saturated to 32
     - 2^-32 T
     - innovation 0.5 T
   * - timing phase ``y0``
     - 42 bits, wraps
     - 2^-32 T (0.19 fs)
     - 1024 T
   * - frequency ``y1``
     - 40 bits signed
     - 2^-40 T per window (1.8e-6 ppb)
     - 977 ppm
   * - drift ``y2``
     - 32 bits signed
     - 2^-48 T per window^2 (0.017 ppb/s)
     - 3.6e7 ppb/s
   * - covariance, noise registers
     - 32 bits signed, registers 31 bits
     - ``MEASUREMENT_NOISE`` / 2^24 at reset
     - 2^31
   * - gain
     - 32 bits signed
     - 2^-28
     - 8

A window lasts 512 T, so one frequency LSB per window is 2^-40 / 512 of the
sample frequency. The budget for the reset values and the eight-bin comb:

* Phase quantization (2^-16 turn, uniform) gives 8.8 fs rms on the fit,
  against 2.0 ps at a pilot phase noise of 10^-3 turn rms. Weight rounding
  adds at most 2^-17 of the largest weight per pilot.
* With ``Q2 / R`` = 2^-14 the steady-state gains are 0.0098, 0.0123 and
  0.0078 (scaled), and the covariance entries sit near 0.01 R, that is near
  1.7e5 LSB, far from both the LSB and saturation.
* The floating-point reference (below) tracks a 50 ppb offset at 5e-3 turn
  phase noise with 1.25 ps rms error, so the fixed-point rounding, well
  below 1 fs, does not show.
* The divisor floor of 2^21 + 1 keeps the quotient below 2^23.
  ``MEASUREMENT_NOISE`` must therefore be at least 2^21, and ``P00 + R``
  stays below 2^32 because both are below 2^31.

Loop and latency
----------------

Cycles count from the cycle in which ``ph_first`` is on the input (cycle 0).
The phases of a window arrive in cycles 0 to 31.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
     - Budget
   * - last phase on the input (``ph_last``)
     - 31
     -
   * - fit complete, window event
     - 39
     - fit 40 (by cycle 40)
   * - sequencer step 0
     - 41
     -
   * - prediction ready (step 6)
     - 47
     - prediction 8
   * - correction to the output unit
     - 50
     -
   * - ``out_valid``
     - 57
     -
   * - gain ready, sequencer idle (step 38)
     - 79
     - update 60 (by cycle 100)
   * - next window's first phase
     - 128
     - 49 cycles spare

The latency from the ``ph_last`` cycle to ``out_valid`` is 26 cycles: 8 for
the fit close, 11 in the filter and 7 in the output unit. This is the last
step of the specification's latency budget.

Clock gating and reset
----------------------

Three banks have their own ``clock_gate``: the fit pipeline and accumulator
(enabled while phases are in flight), the filter's state, covariance, gain,
multipliers and divider (enabled while the sequencer runs), and the history
read accumulators (enabled while the reader runs). The test enable of every
gate is ``scan_en``. Every gate is enabled while ``rst_n`` is low, so the
synchronous resets act.

A reset of ``clk_q`` returns the tracker to idle with the state, covariance
and gain at zero, clears the fill count and the holdover result, and stops the
output unit with ``out_valid`` and the words at zero. All resets act
synchronously, so one cycle of the synchronized reset is enough. The first
update after a reset is the acquisition of the first good window, which needs
``ph_window_ok`` and so a table bank swapped in since the reset.

Ports
-----

.. list-table:: ``tracker``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``clk_q`` and its synchronized reset, acting synchronously
   * - ``scan_en``
     - in
     - 1
     - test enable of the clock gates
   * - ``ph_valid``, ``ph_first``, ``ph_last``
     - in
     - 1
     - phase present, pilot 0, pilot 31
   * - ``ph_phase``
     - in
     - 16
     - signed phase, 2^16 per turn
   * - ``ph_mag``
     - in
     - 16
     - unsigned magnitude
   * - ``ph_weight``
     - in
     - 20
     - signed fit weight, 2^-16 T per turn
   * - ``ph_bin``
     - in
     - 8
     - FFT bin, read as signed for the frequency
   * - ``ph_window_ok``
     - in
     - 1
     - the window is whole and its bank was swapped in since the reset
   * - ``registers``
     - in
     - 512
     - register r in bits 32 r + 31 to 32 r
   * - ``correction_valid``
     - out
     - 1
     - one cycle per update
   * - ``correction``
     - out
     - 32
     - signed correction ``c``, valid with ``correction_valid``
   * - ``status``
     - out
     - 2
     - state reported with the update, valid with ``correction_valid``

.. list-table:: ``output_unit``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``clk_q`` and its synchronized reset, acting synchronously
   * - ``registers``
     - in
     - 512
     - register r in bits 32 r + 31 to 32 r
   * - ``correction_valid``, ``correction``, ``status``
     - in
     - 1, 32, 2
     - from the tracker
   * - ``out_dco``
     - out
     - 32
     - DCO word
   * - ``out_lo0`` to ``out_lo3``
     - out
     - 32 each
     - LO words
   * - ``out_valid``
     - out
     - 1
     - new words, one cycle per update (the top gates it with the reset)
   * - ``out_status``
     - out
     - 2
     - state of the last update, ``out_status[1:0]`` at the top

Registers
---------

Registers 0 to 14 belong to the tracker and the output unit and are read
continuously. A write takes effect from the next window event (gains, shifts,
scales and bases from the next update, ``HOLD_DRIFT`` when a holdover readback
ends).
Register 15 is the link's ``STATUS_CLEAR``.

.. list-table::
   :header-rows: 1

   * - Reg
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0
     - ``CONTROL``
     - [7:0] ``LOST_WINDOWS``, [15:8] ``RETURN_WINDOWS``, [20:16]
       ``FREQUENCY_SHIFT``, [25:21] ``PHASE_SHIFT``, [26] ``HOLD_DRIFT``
     - 0x02F7_0404
     - windows in a row to enter and leave holdover (0 acts as 1), right
       shifts of the two correction terms, drift from the history
   * - 1
     - ``MAGNITUDE_THRESHOLD``
     - [20:0]
     - 0x0000_1000
     - least sum of ``ph_mag`` over a good window
   * - 2
     - ``MEASUREMENT_NOISE``
     - [30:0]
     - 0x0100_0000
     - ``R``, the unit of the covariance, at least 2^21
   * - 3
     - ``PROCESS_NOISE_PHASE``
     - [30:0]
     - 0x0000_0000
     - ``Q0``, added to ``P00`` each window
   * - 4
     - ``PROCESS_NOISE_FREQUENCY``
     - [30:0]
     - 0x0000_0000
     - ``Q1``, added to ``P11`` each window
   * - 5
     - ``PROCESS_NOISE_DRIFT``
     - [30:0]
     - 0x0000_0400
     - ``Q2``, added to ``P22`` each window
   * - 6
     - ``INITIAL_COVARIANCE``
     - [30:0]
     - 0x1000_0000
     - diagonal of ``P`` at acquisition
   * - 7
     - ``DCO_BASE``
     - [31:0]
     - 0x8000_0000
     - DCO word without correction
   * - 8
     - ``DCO_GAIN``
     - [15:0] frequency gain, [31:16] phase gain
     - 0x4000_4000
     - signed gains of the two correction terms
   * - 9 to 12
     - ``LO_BASE_0`` to ``LO_BASE_3``
     - [31:0]
     - 0x4000_0000
     - LO words without correction
   * - 13
     - ``LO_SCALE_01``
     - [15:0] LO 0, [31:16] LO 1
     - 0x1000_1000
     - signed scales, 2^-12 per unit
   * - 14
     - ``LO_SCALE_23``
     - [15:0] LO 2, [31:16] LO 3
     - 0x1000_1000
     - signed scales, 2^-12 per unit

Every update reads each register it uses in one cycle, so it takes all of a
register's old value or all of its new one. A write reaches an update when
``registers`` changes (the edge after the data word's transfer when nothing
waits in the word register) at least this many ``clk_q`` edges before the edge
at which that update's ``out_valid`` rises, with windows every 128 cycles. A
later write reaches the next update.

.. list-table::
   :header-rows: 1

   * - Register
     - Read
     - Edges before ``out_valid``
   * - ``DCO_GAIN``, ``CONTROL``
     - at the window event
     - 18
   * - ``LO_SCALE_01``, ``LO_SCALE_23``
     - with the correction
     - 7
   * - ``LO_BASE_0``
     - output step 3
     - 4
   * - ``LO_BASE_1``
     - output step 4
     - 3
   * - ``LO_BASE_2``
     - output step 5
     - 2
   * - ``LO_BASE_3``, ``DCO_BASE``
     - output step 6
     - 1

For the top, with register 15 at zero::

   localparam logic [511:0] REGISTER_RESET =
     512'h00000000_10001000_10001000_40000000_40000000_40000000_40000000_40004000_80000000_10000000_00000400_00000000_00000000_01000000_00001000_02f70404;

Verification
------------

``model/tracker.py`` holds the bit-exact model (``run`` takes a list of
windows and returns one tuple of window index, five words and status per
update) and a floating-point reference. Running the file prints the
reference checks and exits non-zero when one fails. The unit test runs it
first:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - acquisition at 0.7, 1.0, 3, 8, 20 and -5 ns
     - exact to 0.1 ps
   * - tracking fit alone at 0.7, 1.0, 3, 8, 20 and -5 ns
     - right to 3 ns, then -0.15, 0.05 and 0.56 ns, wrong, which is why
       acquisition exists
   * - acquisition and then the tracking fit at 1024 offsets over the comb's
       period, pilots in phase and turned by half a turn
     - innovation below 0.1 ps at all 2048
   * - fixed-point acquisition of noisy windows at 1000 random timing phases
       over 1024 T and 42 within half a period of ``+-512 / g``, for the
       eight-bin comb and a four-bin comb (bins -64 to +60), at 1.5e-3 and
       5e-3 turn of noise
     - none more than 0.5 T from an alias ``d + 1024 j / g``, worst 0.041 T
       (eight-bin) and 0.084 T (four-bin) at 5e-3 turn
   * - loop from 0.7 ns, 50 ppb, 5e-3 turn noise, windows 1000 to 3000
     - 1.25 ps rms, 4.0 ps peak
   * - the same loop with every pilot turned by half a turn
     - 1.25 ps rms
   * - the loop started at zero without acquisition from 8 ns
     - stays 8.2 ns off (false lock)
   * - acquisition after holdover drift to 8 ns, after 200 windows
     - 3.8 ps peak
   * - sign errors of the tracking fit within 3.2 ns, pilots turned by half
       a turn
     - none, so the tracking loop has no false zero there

The unit test drives ``tracker`` and ``output_unit`` together with the model's
windows, one phase per cycle with windows 128 cycles apart, and compares
every word and status bit for bit. It also asserts that the prediction is
ready at the first phase of every window in tracking and holdover, that
every update comes exactly 26 cycles after its window's ``ph_last``, that
updates of consecutive windows are 128 cycles apart and that ``out_valid``
stays low during a reset. It is run with
``tests/unit/tracker/run.sh``, which also rewrites the vectors.

.. list-table::
   :header-rows: 1

   * - Case
     - Windows
     - Content
   * - ``clean``
     - 160
     - start at 0.7 ns, 50 ppb, no noise
   * - ``noisy``
     - 500
     - start at 1.0 ns, -80 ppb with drift, 0.01 turn noise
   * - ``large_error``
     - 120
     - start at 20 ns, 300 ppb, two absent windows and one not ok first
   * - ``loss_return``
     - 700
     - 60 weak windows with two absent, a 3 ns step during the loss, two
       windows not ok after it, then acquisition and tracking
   * - ``drift_registers``
     - 700
     - all registers changed, ``HOLD_DRIFT`` set, two short losses, a -1.3 ns
       step in the second
   * - ``common_phase``
     - 400
     - start at 0.7 ns, 60 ppb, every pilot turned by half a turn, 0.005 turn
       noise, four weak windows with a 128 T step in them, then holdover and
       acquisition
   * - ``acquisition_edge``
     - 480
     - the eight-bin comb with 0.005 turn noise acquired after the reset at
       64.0 T and after seven outages of four windows at 63.5, -63.7, -64.0,
       63.9, -63.9, 64.4 and -64.5 T
   * - ``reset``
     - 400
     - ``rst_n`` low for 3 cycles in holdover at phase 12, for 2 cycles ending
       as the next window's first phase arrives, and for 1 cycle at a
       window's last phase; the model restarts after each

Limits
------

* The model works window by window and assumes windows 128 cycles apart.
  Windows closer than that (after a reset of another domain) are handled by
  the hardware, which takes a window that closes while the filter is busy as
  lost, but the model does not cover them.
* Holdover takes the history values at the third event. If events came closer
  than 128 cycles, the hardware would take them later than the model.
* The DCO and LO words wrap modulo 2^32. The register values must keep the
  base plus correction in range.
