Top-level testbench
===================

The testbench ``tb/beacon_cru_tb.sv`` checks ``beacon_cru`` from its ports
alone. It is written from the interface and unit notes, never from the RTL,
and it compares every update that the block makes in its scripted runs with
the bit-exact model, word for word. The stimulus and the expected words come
from ``model/gen_vectors.py``, which writes ``tests/cases/bench/`` and calls
``model/beacon_cru.py`` for the updates. ``python3 model/gen_vectors.py``
rewrites every file deterministically in about 30 s.

Bench structure
---------------

The bench drives ``clk_s`` with the period given by ``+period_ns`` and keeps
``test_mode``, ``scan_en`` and ``scan_clk`` low. It never sees ``clk_h`` or
``clk_q`` directly. ``phase_north`` shows ``{clk_q, clk_h}`` after each
``clk_s`` edge, so the bench counts a ``clk_q`` edge after every ``clk_s``
edge that leaves ``11`` on the port, as the interface notes define.

* Inputs change at the falling edge of ``clk_s``. The ADC pair changes every
  cycle, and the link inputs change in the first ``clk_s`` cycle of each
  ``clk_q`` cycle.
* Outputs are sampled 5% of a period before every rising edge of ``clk_s``,
  which is what a receiver on ``clk_q`` would capture. A word is taken on a
  ``clk_q`` edge when ``cfg_valid`` and the sampled ``cfg_ready`` were both
  high, and an update is counted when the sampled ``out_valid`` was high.
* ADC line 0 is sampled on the first ``clk_q`` edge after the power-up
  reset. All three reset pins are released together in the last ``clk_s``
  cycle before that edge.
* The bench decodes every word it hands over by the packet rules of the link
  notes, so that it knows which registers the output unit is using.
* A watchdog ends a run when one of its parts has lasted 80,000 ``clk_q``
  periods of simulated time, even if the divider stops.

Nothing is judged before the first reset has asserted, so the bench passes
from any start state of the block. Two runs start from random register
contents (``+verilator+rand+reset+2``).

Checks in every run
-------------------

These run in every cycle of every run:

* ``out_valid`` and ``cfg_ready`` are low from the moment ``rst_s_n`` or
  ``rst_q_n`` falls, checked 1 ps after the fall and before every ``clk_s``
  edge while the reset is low.
* The ``clk_q`` outputs (words, ``out_valid``, ``out_status``) change only in
  the first ``clk_s`` cycle of a ``clk_q`` cycle.
* ``phase_north`` equals ``phase_west``. The divider steps ``11``, ``10``,
  ``01``, ``00`` in every cycle, except that it shows ``00`` after edge 4 of
  every block reset, counted from the first ``clk_s`` edge whose sample
  before the edge has ``rst_s_n`` low, as the specification's reset section
  gives it. ``clk_q`` never rises without ``clk_h``. These checks start at
  the first fall of ``rst_s_n``.
* Every pulse of ``rst_s_n`` or ``rst_q_n`` holds a ``clk_q`` edge, that is a
  ``clk_s`` edge that leaves ``11`` on ``phase_north`` with the pin sampled
  low before it. The bench checks this of its own stimulus at each release.
* ``out_valid`` is one ``clk_q`` cycle wide, and consecutive updates are at
  most 128 ``clk_q`` cycles apart. In the workload, acquisition and holdover
  runs they are exactly 128 apart, so no window is dropped.
* No update and no state other than idle appear before a bank swap has
  taken effect since the last ``clk_q`` reset. The bench sees a swap take
  effect when ``out_status[3]`` falls.
* The first update after every ``clk_q`` reset reports acquiring, and the
  state never goes from idle to tracking directly.
* Each LO word agrees with the DCO word through the output unit's rule:
  ``out_loN = LO_BASE_N + sat32(((out_dco - DCO_BASE) * LO_SCALE_N) >>> 12)``.
  This is skipped for 40 ``clk_q`` cycles after a register write.
* Where a run has expected updates, every update is compared with the model:
  all five words and the state in ``out_status[1:0]``.

The registers that the bench writes differ from their reset values in every
field: ``LOST_WINDOWS`` 5, ``RETURN_WINDOWS`` 3, both shifts 22,
``HOLD_DRIFT`` set, new noise, covariance, gain, base and scale values and a
``MAGNITUDE_THRESHOLD`` of 0x800, so a write that does not land changes the
words.

Figures
-------

The workload run prints ``FIGURE update_cycles N``, the longest interval
between two updates in ``clk_q`` cycles, and
``FIGURE loop_latency_cycles N``, the longest time from the write of a
window's last sample into the overlap buffer to the ``clk_q`` edge that puts
the window's DCO word on the port.

The write time is found from the port. Decimated sample k has its newest
pair on ADC line ``114 + 4k``, three lines after the release for the reset
synchronizer and 111 pairs for the filter span, with the newest pair placed
two ``clk_s`` edges after a ``clk_q`` edge. The decimator presents it 18
``clk_s`` edges after that line, the overlap buffer registers it on the next
``clk_q`` edge and writes it on the one after. Window w (hops w-1 and w) ends
with sample ``128 (w + 1) - 1``. The model gives the window of every update.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - ``update_cycles``
     - 128
     - 128
   * - ``loop_latency_cycles``
     - 400
     - 209

The latency of 209 cycles agrees with the unit notes: 140 cycles from the
last write to the capture of the last bin, 43 to the last phase and 26 to
``out_valid``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Plusargs
     - What the run does and checks
     - Findings
   * - ``+test=workload +seed=1``
     - Registers, a table packet for each bank and a swap after each, then 64
       hops of 32 pilots at 0.30 ns timing error and +5 ppm, one pilot at bin
       0. Acquisition, then 60 updates, each compared with the model. Prints
       both figures. Gives the activity for power.
     - B2, O5
   * - ``+test=acquire +vectors=acquire_700ps +seed=2``
     - Acquisition from a timing error of 0.70 ns at the first window, then
       tracking, 30 updates compared with the model. ``MEASUREMENT_NOISE``
       and ``INITIAL_COVARIANCE`` are 2^21 and ``PROCESS_NOISE_PHASE`` is
       2^20, so ``P00 + R`` is exactly 2^22 after the acquisition and well
       above it after the prediction. The first quotient bit of the gain
       divide then depends on the divisor being the predicted one.
     - L4
   * - ``+test=acquire +vectors=acquire_1000ps +seed=3``
     - As above at 1.00 ns.
     - L4
   * - ``+test=acquire +vectors=acquire_5000ps +seed=4``
     - As above at 5.00 ns, with ``PHASE_SHIFT`` at 9 and LO scales of
       +0x7FFF and -0x7FFF, so that LO 3 and LO 1 saturate on both sides.
     - L4
   * - ``+test=acquire +vectors=release_phase +seed=2``
     - 16 releases of all three resets, asserted together in the same
       ``clk_s`` cycle of a ``clk_q`` cycle and held for 16, 17, 18 and 19
       cycles in turn, so that pair 0 meets each ``clk_s`` edge of the
       ``clk_q`` cycle four times. The comb of bins -64 to +60 in steps of 4
       plays on at a constant timing, in phase, with a peak of 1900 LSB and
       uniform noise of +-30 LSB. After each release ``CONTROL`` is
       0x0000_0404 and ``DCO_GAIN`` 0x0001_0000, so that ``out_dco`` less
       ``DCO_BASE`` is the timing phase ``y0[41:10]``, and the table is
       written and swapped in. Every release must give an acquisition, and
       the 30 tracking updates after it must stay within 0.05 T of the
       acquired timing phase. One window's fit scatters by about 0.007 T rms
       at this noise and the filter averages it further, while a half turn
       common to every pilot moves the phase by up to half a T.
     - T1
   * - ``+test=acquire +vectors=comb_alias +seed=2``
     - The eight-bin comb of the tracker notes (bins -124 to +124) in phase,
       with a peak of 1900 LSB and uniform noise of +-2 LSB, ``CONTROL``
       0x0000_0102 (``LOST_WINDOWS`` 2, ``RETURN_WINDOWS`` 1) and
       ``DCO_GAIN`` 0x0001_0000. After 40 hops the pilots are gone for four
       hops and come back with their timing moved by 128 T (104 ns), four
       times. Every outage must give holdover and then an acquisition, and
       the timing phase must stay within 0.05 T of each acquisition until the
       next outage, for at least 30 tracking updates. The pilots stop and
       start on a hop's first pair, so a window across an edge holds one hop
       of pilots at most (a magnitude sum near 3,700 against the reset
       threshold of 4,096 and 7,378 for a whole window), and every
       acquisition is made on a whole window.
     - T1
   * - ``+test=acquire +vectors=comb_edge +seed=2``
     - The eight-bin comb in phase with a peak of 1900 LSB and uniform noise
       of +-30 LSB, about 1.5 x 10^-3 turn per pilot, in eight stretches of
       36 hops, 4 hops apart. ``CONTROL`` is 0x0000_0302 (``LOST_WINDOWS``
       2, ``RETURN_WINDOWS`` 3) and ``DCO_GAIN`` 0x0001_0000. Each stretch
       holds its own timing phase at the edge of the acquisition range, where
       every phase step is near half a turn: 64.0, 63.9, 63.5, -63.7, -63.9,
       -64.0, 64.4 and -64.5 T. The first is acquired after the reset, the
       other seven at holdover exit. The acquisition and every tracking update
       after it must lie within 0.05 T of the signal's own timing phase,
       modulo the comb's alias of 128 T, and within 0.05 T of the
       acquisition, for at least 30 updates. The acquisition update must come
       while its stretch plays. On the comb fit that wrapped each step alone
       all eight acquisitions were false (table below).
     - T2
   * - ``+test=holdover +seed=5``
     - Pilots gone in hops 12 and 13 (three bad windows, fewer than
       ``LOST_WINDOWS``), then removed in hops 22 to 39 and back with a 0.9 ns
       step in timing error. Tracking, coasting, holdover with the drift taken
       from the history, acquisition and tracking again, every update
       compared with the model, updates exactly 128 cycles apart throughout.
     - L4, B2
   * - ``+test=config +seed=6``
     - A swap to a bank that moves one pilot from one end of the comb to the
       other (bin -80 to +80, with a decoy a quarter turn off at bin -80 and
       weight 0 in the old bank, so that both banks are evenly spaced), a poison
       table sent right after the swap request, a restore and three swaps in a
       row, every update compared with the model. Then every malformed kind
       of the link notes, each with its sticky error and a clear, words before
       a fault staying applied (seen in the LO and DCO words), a header inside
       a packet that starts a swap, ``rst_q_n`` in each of the six words of a
       packet with the source going on, and a configuration offered in the
       first cycle after a reset, taken whole.
     - L2, L5, O1, O2, O4, R1
   * - ``+test=reset +seed=7``
     - ``rst_s_n``, ``rst_h_n``, ``rst_q_n`` and all three, each asserted in
       each of the four ``clk_s`` cycles of a ``clk_q`` cycle, in the middle
       of a table packet and of tracking, at the minimum length. The source
       restarts after every second reset and goes on with the cut packet after
       the others. A configuration is offered in the first cycle after the
       release. Checks the link error (set exactly when words were dropped),
       re-acquisition and the first updates.
     - L1, L2, R1
   * - ``+test=reset +seed=8 +verilator+rand+reset+2 +verilator+seed+8``
     - As above from random register contents and another order of words.
     - L1, L2, L3
   * - ``+test=alignment +seed=9 +verilator+rand+reset+2 +verilator+seed+9``
     - 300 resets of random kind, from random register contents. Each is 1 to
       12 cycles longer than its minimum, and its pins change in an odd
       sixteenth of the ``clk_s`` period after a falling edge, never on a
       rising edge or in the sampling lead before one. After each of the 234
       block resets the divider must show ``00`` after edge 4 and is watched
       for 16 cycles past the release: ``clk_h`` and ``clk_q`` rise on the
       same ``clk_s`` edge. The run fails unless edge 4 was checked after every
       fall of ``rst_s_n``.
     - L1
   * - ``+test=idle +seed=10``
     - Registers and a table without a swap for six windows: no update. Then
       the swap and acquisition. After ``rst_q_n`` and after ``rst_s_n`` the
       table still holds both banks, and the tracker must stay idle for six
       windows until a swap alone brings it back.
     - R2
   * - ``+test=restart +seed=11``
     - A comb that drifts by four sample periods per loop, so the tracker
       holds a frequency. First ``rst_h_n`` alone on two fixed lines. The
       pulse before line 5308 cuts window 9 after its first bin pair, so
       the extractor sees a broken window. The pulse before line 8889 acts
       on the ``clk_h`` edge after the capture of window 15's last pair, so
       window 15 is whole and window 16 never reaches the extractor, and
       the tracker meets a window event without a window right after a good
       one. The windows that each pulse costs are coasted and all 24 updates
       from the start are compared with the model. Then two ``rst_q_n``, two
       ``rst_s_n`` and two resets of all domains in mid-traffic, each
       released on a stream line for which the vectors hold the model's first
       four updates. After these releases only the tables are written, so the
       registers must be back at their reset values. A reset that leaves any
       tracker state or register behind shows here.
     - L3, R2
   * - ``+test=staggered +seed=12``
     - A periodic comb with pilots on odd and even bins and six placements of
       ``rst_q_n`` and ``rst_h_n`` in turn, in slots of 8,192 stream lines
       (eight comb periods). In the first, ``rst_q_n`` is low
       for its minimum length from line 6292, three ``clk_q`` cycles after
       window 11's last sample has been read. That window is still in the
       FFT, and the extractor, out of reset by then, captures it without a
       live bank, so it gives no update. ``rst_h_n`` is then low from line
       6356 to line 6523, which holds back hop 0 of the new count by 61
       ``clk_q`` cycles. The other five are the window parity placements
       below. After each placement a swap alone brings the table back and
       the first six updates of the new count are compared with the model,
       36 in all.
     - R2, P1
   * - ``+test=sign +seed=13``
     - Tracking of the comb of the register sweep with the sample clock
       1 ppm slow, then 1 ppm fast. ``DCO_GAIN`` is first 0x0000_4000, the
       frequency term alone, and at update 48 the DCO correction must have
       the sign of the clock's shortfall (positive for a slow clock) and at
       least half of the offset in 2^-32 of the sample rate, as must every
       LO word's change with its scale. With the phase term alone
       (``DCO_GAIN`` 0x4000_0000) the correction must then move the same
       way over 24 updates, by at least half of the timing drift that they
       bring (512 sample periods a window times the offset, at 8,192 LSB a
       sample period).
     -
   * - ``+test=register_sweep +seed=14``
     - Tracking of 32 in-phase pilots at bins -124 to +124 with the sample
       clock 150 ppb slow. From update 8 on, a one-word register packet before
       every update makes ``registers`` change a set number of ``clk_q`` edges
       before that update's ``out_valid`` rises. ``DCO_GAIN``, ``CONTROL``,
       ``LO_SCALE_01`` and ``LO_SCALE_23`` take turns at 0 to 24 edges, then
       ``LO_BASE_0`` to ``LO_BASE_3`` and ``DCO_BASE`` at 0 to 8 edges, fewer
       to keep the run short. Each goes to a new value and back at every edge,
       290 writes in all, and the new bases differ from the reset values in
       every byte. An update must use the whole new value when the change
       comes at least the edges of the tracker notes' register table before
       its ``out_valid``, and the whole old value otherwise, the new one then
       reaching the next update. The expected words are the model's DCO word
       for the gain and shifts in use, with the bases and scales applied by
       the output unit's rule.
     -

Window parity placements
------------------------

A pilot on an odd bin takes its half turn on the odd windows of the write
side's count (specification, window parity after a reset). After its first
placement the staggered run places the resets five more times, in ways that
expose a parity counted from the first window captured after the ``rst_q_n``
release.

* The four hold placements repeat the first placement's ``rst_q_n`` pulse and
  ``rst_h_n`` fall relative to the windows of the count before them.
  ``rst_q_n`` falls 40 lines (10 ``clk_q`` cycles) before pair 0 of a window
  reaches the extractor, after that window has been read, so the window is
  left in the FFT and captured after the release. Each placement moves the
  window grid, so the ``rst_q_n`` fall is not on the same line of each slot.
  ``rst_h_n`` is then held longer. Window 0 of the new count follows the left
  window by 292 ``clk_q`` cycles plus one for every four lines from the
  ``rst_q_n`` fall to the ``rst_h_n`` release, and a hold placement is named
  by this distance.
* In the odd first placement ``rst_q_n`` is held until the window in the FFT
  has passed, and a short ``rst_h_n`` pulse leaves samples of hop 0 invalid,
  so window 1 is the first window of the count.

.. list-table::
   :header-rows: 1

   * - Placement
     - ``rst_q_n`` low, lines
     - ``rst_h_n`` low, lines
     - First window captured after the release
     - RTL without the fix
   * - staggered
     - 6292 to 6299
     - 6356 to 6523
     - left in the FFT, 350 cycles before window 0
     - passes
   * - hold 384
     - 14348 to 14355
     - 14412 to 14715
     - left in the FFT, 384 cycles before window 0
     - fails, 6 of 6 updates
   * - hold 451
     - 22540 to 22547
     - 22604 to 23175
     - left in the FFT, 451 cycles before window 0
     - fails, 6 of 6 updates
   * - hold 511
     - 31000 to 31007
     - 31064 to 31875
     - left in the FFT, 511 cycles before window 0
     - fails, 6 of 6 updates
   * - hold 640
     - 39188 to 39195
     - 39252 to 40579
     - left in the FFT, 640 cycles before window 0
     - fails, 6 of 6 updates
   * - odd first
     - 47380 to 48179
     - 48288 to 48289
     - window 1, the window in the FFT having passed in reset
     - fails, 6 of 6 updates

The lines are those at which the bench samples the pin low, as the run
prints them. The captures and distances were read in a copy of the bench
that printed the extractor's window starts. A parity counted from the first
window captured agrees with the write side's count when window 0 comes 0 to
127 cycles, modulo 256, after that window. The hold distances are 128, 195,
255 and 128 modulo 256, so hold 384 and hold 511 lie at the two ends of the
range where the two counts differ. The last column is the run on the RTL
without the window parity fix, whose extractor counted hops from the first
window captured after its reset, in a copy of the bench that goes on past its
error limit. The first mismatch after each placement:

.. code-block:: text

   hold 384   ERROR q=4189 update 6 (window 1): dco 8004288f lo 4004288f 4004288f 4004288f 4004288f state 1; model dco 80018edf lo 40018edf 40018edf 40018edf 40018edf state 1
   hold 451   ERROR q=6304 update 12 (window 1): dco 7ffb6b07 lo 3ffb6b07 3ffb6b07 3ffb6b07 3ffb6b07 state 1; model dco 7ffe04b8 lo 3ffe04b8 3ffe04b8 3ffe04b8 3ffe04b8 state 1
   hold 511   ERROR q=8479 update 18 (window 1): dco 7ffd84b2 lo 3ffd84b2 3ffd84b2 3ffd84b2 3ffd84b2 state 1; model dco 7ffaeb02 lo 3ffaeb02 3ffaeb02 3ffaeb02 3ffaeb02 state 1
   hold 640   ERROR q=10655 update 24 (window 1): dco 7ffaeb08 lo 3ffaeb08 3ffaeb08 3ffaeb08 3ffaeb08 state 1; model dco 7ffd84b8 lo 3ffd84b8 3ffd84b8 3ffd84b8 3ffd84b8 state 1
   odd first  ERROR q=12679 update 30 (window 2): dco 8001701c lo 4001701c 4001701c 4001701c 4001701c state 1; model dco 800409cc lo 400409cc 400409cc 400409cc 400409cc state 1

Acquisition at the edge of the range
------------------------------------

The ``comb_edge`` part was run on the RTL as it stands and on a copy whose
``comb_fit`` wraps each phase step alone, as before the acquisition took
every step against the window's first. Both runs used the same vectors. The
table gives each acquisition and the largest distance, modulo 128 T, of the
acquisition and its tracking updates from the signal's timing phase.

.. list-table::
   :header-rows: 1

   * - Stretch
     - Timing phase (T)
     - Acquired, steps alone (T)
     - Distance, steps alone (T)
     - Acquired, as it stands (T)
     - Distance, as it stands (T)
   * - after the reset
     - 64.0
     - -0.1402
     - 63.8598
     - 64.0015
     - 0.0019
   * - outage 1
     - 63.9
     - 16.8581
     - 47.6360
     - -64.1050
     - 0.0050
   * - outage 2
     - 63.5
     - 53.7669
     - 10.1214
     - 63.5031
     - 0.0060
   * - outage 3
     - -63.7
     - -36.2061
     - 27.5136
     - -63.7021
     - 0.0036
   * - outage 4
     - -63.9
     - -14.0502
     - 49.8706
     - 64.0975
     - 0.0042
   * - outage 5
     - -64.0
     - -10.4459
     - 53.5541
     - -64.0067
     - 0.0067
   * - outage 6
     - 64.4
     - -53.6059
     - 10.0234
     - -63.6002
     - 0.0078
   * - outage 7
     - -64.5
     - 61.4570
     - 2.0430
     - 63.4981
     - 0.0020

With steps wrapped alone all eight acquisitions are false and the part fails
16 times, once against the signal and once against the acquisition for each
stretch, since tracking then also drifts by 0.08 to 2.6 T from the false
value. The other parts of the acquire run pass on that copy. As it stands,
every acquisition returns the signal's timing phase or its alias 128 T away,
and the worst distance is 0.0078 T against the limit of 0.05 T.

Run times
---------

Verilator 5.046, one thread, on the RTL as it stands, built by ``signoff run
signoff/beacon_cru.toml --only lock,design,bench -j 4``. All 12 runs pass, with
2.8 s of simulation in all. Each time is the median walltime of five runs of
the command that sign-off logs for the run, taken one after another on a
loaded machine.

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk_q`` cycles
     - Updates compared
     - Time
   * - workload
     - 8,074
     - 60
     - 0.11 s
   * - acquire, six parts (0.70, 1.00 and 5.00 ns, ``release_phase``,
       ``comb_alias``, ``comb_edge``)
     - 149,520
     - 90, 929 tracking updates against their acquisition, and 263 of them
       with their 8 acquisitions against the signal
     - 1.36 s
   * - holdover
     - 7,564
     - 56
     - 0.08 s
   * - config
     - 5,822
     - 31
     - 0.06 s
   * - reset (seeds 7 and 8)
     - 13,395 and 13,324
     - output rule only
     - 0.13 and 0.13 s
   * - alignment
     - 3,205
     - none
     - 0.04 s
   * - idle
     - 3,594
     - output rule only
     - 0.04 s
   * - restart
     - 15,741
     - 48
     - 0.16 s
   * - staggered, six placements
     - 13,319
     - 36
     - 0.13 s
   * - sign, slow and fast parts
     - 19,966
     - sign and size of 150 updates
     - 0.21 s
   * - register_sweep
     - 39,038
     - 302 updates, 290 of them against the register table's edges
     - 0.39 s

The ``release_phase`` part alone takes 69,526 ``clk_q`` cycles (0.61 s),
``comb_alias`` 26,878 (0.25 s) and ``comb_edge`` 40,446 (0.38 s).

Coverage from the 12 runs is 99.7% of lines (1,545 of 1,549) and 99.1% of
branches (770 of 777). The 12 runs catch 29 of 30 drawn mutants, and 17 of 20
in control logic. The figures are from ``make coverage`` and ``make
bench-mutants`` (``signoff run signoff/beacon_cru.toml`` with ``--only
coverage`` and with ``--only lock,design,bench,mutants``, ``-j 4``) with the
bench as it stands, and the same four mutants survive.

Surviving mutants
-----------------

Every mutant that survived a draw was traced to what it changes at the
ports. Two now fail a run. The other four change nothing at the ports
under legal stimulus, for the reasons below.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Mutant
     - What it changes
     - Test, or why no port shows it
   * - ``comb_fit.sv:157``, ``!negative_seen`` stuck at 0
     - In acquisition the negative bins no longer start a run of their own
       and are unwrapped on from the last positive phase.
     - Not visible. The negative run moves by a whole number of turns K,
       and the link moves the positive run by the same K, so the fit
       changes by K times the sum of all weights. That sum is zero for a
       legal bank, whose positive bins come first because it is sorted.
       With 20-bit weights that sum to zero, the 24-bit sum of the positive
       weights never saturates. Every unwrap step is below half a turn, so
       the 32 phases stay within 16 turns, either way, and the 128-turn
       saturation of the unwrapped phase never acts.
   * - ``divider.sv:20``, ``load`` inverted for the divisor register
     - The first quotient bit of the gain divide uses ``P00 + R`` from
       before the covariance prediction.
     - ``acquire_700ps``: ``P00 + R`` is 2^22 before the prediction and
       2^22 + 2^20 + 48 after it. The gain changes, and the DCO word of
       update 1 and of several later updates is one LSB off.
   * - ``cordic.sv:62``, reset of ``stage_valid[0]`` lost
     - A pilot in the CORDIC's first stage when the ``clk_q`` reset asserts
       leaves one stray phase nine cycles after the release.
     - Not visible. The tracker is reset with the extractor and stays idle,
       and one phase cannot make the 32 that a good window needs. The
       extractor unit test now pulls ``rst_n`` low after the eighth phase of
       a window and requires no phase after the release. It fails with this
       mutant (one phase after the release).
   * - ``tracker.sv:143``, ``LOST_WINDOWS`` test stuck at 1 for the history
       read
     - The history readback also starts on every bad window in tracking.
     - Not visible. No entry is written while the tracker coasts, the
       readback restarts at the holdover entry and its result is taken at
       the third holdover event, 384 cycles later. A stale completion within
       two cycles of the restart is overwritten by the real one within 260
       cycles. A readback that a good window's update cuts short leaves
       only values that the next readback replaces. The holdover run has
       a short loss (three bad windows, fewer than ``LOST_WINDOWS``) and a
       long one, and both match the model with this mutant.
   * - ``comb_fit.sv:299``, ``fit_done`` stuck at 1
     - A window event without a window is taken as good when the window
       before it was good, so the filter updates with the old fit instead
       of coasting.
     - ``restart``: the second ``rst_h_n`` pulse removes window 16 after a
       good window 15 (update 15, for window 16, fails).
   * - ``kalman_filter.sv:48``, ``prediction_ready`` stuck at 1
     - A tracking window whose first phase arrives in steps 0 to 5 of a
       filter sequence would be taken as good.
     - Not visible. A sequence starts 41 cycles after a window's first phase
       and has the prediction ready at 47. Windows reach the tracker on the
       128-cycle grid of the overlap buffer's write side, which only a
       ``clk_q`` reset moves, and that reset also sends the tracker to idle.
       The one window off that grid, left in the FFT by a short ``rst_q_n``,
       reaches an idle tracker before any bank is swapped in.

Vectors
-------

Each folder under ``tests/cases/bench/`` belongs to one stimulus. Every file
starts with a comment line naming its generator, and ``$readmemh`` skips the
comments.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``adc.hex``
     - one line per ``clk_s`` cycle, ``adc_sample1`` in bits 23 to 12 and
       ``adc_sample0`` in bits 11 to 0. Line 0 is sampled on the first
       ``clk_q`` edge after the release. Files of 1,024 lines (one comb
       period), the drifting ``restart`` file and the files of the
       ``release_phase``, ``comb_alias`` and ``comb_edge`` parts are played
       in a loop.
   * - ``cfg.hex``
     - one link word per line: earliest ``clk_q`` cycle after line 0, flags
       (bit 0 ``cfg_first``, bit 1 ``cfg_last``), data, and a check (bit 1 set
       to check ``out_status[2]`` six cycles after the word, bit 0 the value).
       A word is offered from its cycle on, or right after the previous word.
   * - ``registers.hex``, ``reset_registers.hex``
     - registers 0 to 14 as the bench writes them, and their reset values
   * - ``table_a.hex``, ``table_b.hex``, ``poison.hex``
     - 32 table words each, for the packets that the bench builds itself
   * - ``expect.hex``
     - one update per line: window, ``out_dco``, ``out_lo0`` to ``out_lo3``,
       state. The window is the overlap buffer's number (hops w-1 and w). In
       ``restart`` it covers the start of the run with its ``rst_h_n`` pulses,
       and in ``staggered`` the first six updates after each of the six
       placements (36 in all), with windows counted from each ``rst_q_n``
       release.
   * - ``expect_restart.hex``
     - as ``expect.hex``, led by the reset kind (1 block, 4 ``clk_q`` alone)
       and the stream line of the first ``clk_q`` edge after the release, for
       every line that is a multiple of 2,048 plus 0 to 3
   * - ``resets.hex``
     - for the staggered run, four stream lines per placement, at which
       ``rst_q_n`` falls and rises and then ``rst_h_n`` falls and rises
   * - ``timing.hex``
     - for ``comb_edge``, the comb's alias in 2^-22 T, then for each stretch
       of pilots its first stream line and the timing phase that it holds, in
       2^-22 T

Stimulus
--------

The pilots are on-bin tones of 40 LSB at 614.4 MHz + 1.2 MHz ``s_k``, with
``s_k`` from -80 to +75 in steps of 5 bins and one pilot at bin 0, plus
2 LSB rms of Gaussian noise. The timing error ``d`` is the delay of our
samples, as in the tracker notes, so every tone is sampled ``d`` late and
advanced by ``F_k d`` turns. The positive offset in ppm of the workload and
holdover runs makes ``d`` grow, as a slow sample clock does. The timing error
that the tracker sees also holds the decimator's delay and the place of pair 0
in the stream (+48.0 ns in all). The generator measures it through the
decimator and FFT models and sets the stimulus so that the first window sees
the stated error. Table weights are the least-squares weights of
the tracker notes, and ``MAGNITUDE_THRESHOLD`` is set to 0x800 against a sum
of about 5,100 for the comb.

Every bank that the bench swaps in is evenly spaced, as the interface's pilot
table requires, and the generator refuses to write a table with unequal gaps.
The comb's gap of 5 bins is odd, so it has pilots on odd and even bins and a
wrong window parity shows in the fit. With the window parity of the models
flipped, all 36 updates of the staggered run change. The comb used before,
with gaps of 4 to 7 bins, was acquired falsely after five of the six
placements of the staggered run. Its residuals against the acquired timing
phase, taken against pilot 0, reached 0.37 to 0.47 turn in the windows that
the generator builds for the run. With the evenly spaced comb all six
acquisitions agree with the pilots, with residuals of 0.0012 turn at most.

The ``release_phase``, ``comb_alias`` and ``comb_edge`` parts use equal tones
at ``n_k / 2048`` of the ADC rate, in phase at line 0. The first two move
their timing by whole sample periods. The ``comb_edge`` part delays each
stretch by a fraction of a period as well, added to every tone's angle. Their
combs repeat every 256 lines, so the files loop without a seam.

The timing phase that the tracker sees is the delay of the comb plus 59.0 T
from the decimator and the place of pair 0. The generator measures this
offset on a comb without noise through the decimator and FFT models, at a
delay that puts the timing phase near zero, far from the edge of the range.
It then delays each stretch of ``comb_edge`` so that it holds its target
timing phase, and writes that phase into ``timing.hex`` for the bench.

The block model covers a release of every domain together. For ``rst_q_n``
or ``rst_h_n`` alone the generator chains the unit models itself, with the
decimator's register model running the clocks and resets edge by edge. The
two agree on a release of every domain.

Reset pulses below the minimum
------------------------------

The specification gives the minimum reset lengths (8 ``clk_s`` cycles for
``rst_s_n``, one ``clk_h`` cycle for ``rst_h_n`` and two ``clk_q`` cycles for
``rst_q_n``), and the bench's ``RESET_MIN_S``, ``RESET_MIN_H`` and
``RESET_MIN_Q`` (8, 2 and 8 ``clk_s`` cycles) follow them. In a copy of the
bench with ``RESET_MIN_S`` and ``RESET_MIN_Q`` set to 3, a ``rst_s_n`` or
``rst_q_n`` pulse that starts right after a ``clk_q`` edge gave "tracking
without acquisition" in both reset runs, while pulses that start in the
other three cycles passed.

The cause is that such a pulse holds no ``clk_q`` edge. The ``clk_q``
synchronizer clears at once and still holds its domain in reset for three
``clk_q`` edges after the release, so every register there does take its
reset, and a look inside the block shows the synchronizer and the tracker
state resetting. But the first of those edges comes after the release. Until
it comes, ``out_status`` and the words keep their old values, and
``cfg_ready`` and ``out_valid`` are no longer gated, because the gate is the
pin. The bench, which takes the domain's state as reset from the assertion,
samples tracking before that edge. A word offered there is also counted as
taken by the port, while the link, in synchronous reset, drops it. For
``rst_s_n`` the re-phase makes it worse by one cycle: edge 4 loads ``00``
where the divider would have given ``11``, so ``clk_q`` next rises on edge 5,
and a block reset of 4 cycles that starts right after a ``clk_q`` edge fails
in the same way. The waveforms of that copy in the first reset run
(``+test=reset +seed=7``), with ``clk_q`` rising at 2934.656 ns and at
20958.244 ns:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Time (ns)
     - Signals
   * - 2935.104
     - ``rst_s_n`` falls, ``rst_q_sync_n`` 0, synchronizer ``stages`` 000
   * - 2937.098
     - edge 3, ``rephase`` 1
   * - 2937.505
     - ``rst_s_n`` rises, ``cfg_ready`` 1 again from the old ``link_ready``
   * - 2937.912
     - edge 4, divider held at ``00``, no ``clk_q`` edge
   * - 2938.685
     - bench sample before edge 5: reset pins high, ``out_status[1:0]``
       still 2, ``cfg_ready`` 1
   * - 2938.726
     - edge 5, first ``clk_q`` edge: ``out_status`` 0, ``link_ready`` 0,
       ``stages`` 001
   * - 2939.133
     - bench error "tracking without acquisition"
   * - 20958.692 to 20961.093
     - ``rst_q_n`` low, no ``clk_q`` edge
   * - 20961.500
     - first ``clk_q`` edge: ``cfg_ready`` was sampled 1 before it, the bench
       counts a word, ``rst_q_sync_n`` is 0 and the link drops it

At the minimum the pulse holds two ``clk_q`` edges. In the same run of the
bench as it stands, read in a copy that printed the pins and the ``clk_q``
edges, ``rst_q_n`` is low from 20981.484 to 20987.955 ns, and the first edge
inside it, at 20984.292 ns, clears ``out_status`` and ``link_ready`` while the
pin still gates ``cfg_ready``. The block reset of 8 cycles from 2944.872 ns
has its ``clk_q`` edge on edge 5 at 2948.494 ns.

.. list-table::
   :header-rows: 1

   * - Pulse starting right after a ``clk_q`` edge
     - ``rst_q_n``
     - ``rst_s_n``
   * - 3 ``clk_s`` cycles
     - fails
     - fails
   * - 4 ``clk_s`` cycles
     - passes
     - fails
   * - 5 ``clk_s`` cycles
     - passes
     - passes

The RTL needs no change. In this zero-delay simulation a ``rst_q_n`` pulse of
one ``clk_q`` cycle is the shortest that holds a ``clk_q`` edge from every
start, and a ``rst_s_n`` pulse needs 5 cycles against its specified 8. In the
layout the assertion reaches the port registers through the synchronizer and
the reset tree and can come after their clock edge, which is why the
specification asks two ``clk_q`` cycles of ``rst_q_n``. The bench now checks
at every release of ``rst_s_n`` or ``rst_q_n`` that the pulse held a ``clk_q``
edge, so a shortened pulse fails with that reason and not through the tracker
state. With the minimums set to 3 this check fails at
every pulse placed right after a ``clk_q`` edge. The alignment run could
give a pulse one ``clk_s`` edge short of its minimum, when it drew no extra
cycle and the pin fell after a rising edge but rose before one. It now keeps
every pulse at or above the minimum.

Open points
-----------

* The reset synchronizer depth (three edges of each domain's clock) is taken
  from the specification's reset section. The model comparisons confirm it
  for ``clk_s``.
* For ``rst_h_n`` alone the generator takes the windows lost from the
  overlap and FFT notes: a window with an invalid sample, a window read or in
  the FFT while the ``clk_h`` domain is in reset, and the first window to
  start after the release while its older hop began before it. When hop 0 of
  a ``clk_q`` release starts after the ``rst_h_n`` release, that window is
  read, as the staggered run shows. A window stays whole when the reset
  first acts on the ``clk_q`` edge that captures its last bin pair (560
  ``clk_s`` edges after its last overlap write) or later, and is lost when
  it acts one ``clk_h`` edge earlier. With pulses before lines 5296 to 5308
  of the restart stream the RTL loses window 8 up to line 5302 and keeps it
  from line 5304, which is this edge. The RTL agrees with the generator for
  the two placements of the restart run.
* The reset run checks its first updates through the output rule and the
  state only. The word-for-word check after resets is in the restart run,
  whose releases are placed on known stream lines.
* The register sweep writes one register per update, in packets of one
  word. Packets that write several registers, and bases changing more than 8
  edges before ``out_valid``, are not swept.
* The ``release_phase`` and ``comb_alias`` parts judge each tracking update
  against its own acquisition and are not compared with the model word for
  word, so the acquired value itself is not checked there. The ``comb_edge``
  part checks it against the signal's timing phase, modulo 128 T, and is not
  compared with the model either. The noise of the three parts is a fixed
  pattern, 16,384 lines long in ``release_phase``, 45,056 lines in
  ``comb_alias`` and 163,840 lines, one pass, in ``comb_edge``.
