========================================
beacon_cru specification
========================================

The central unit adds a comb of 32 pilot tones to the IF that it sends over fiber.
``beacon_cru`` samples that IF, measures the timing of the local sample clock against
the central unit's reference from the phases of the pilots, and steers the sample PLL
(a 32-bit DCO word) and four LO synthesizers (32-bit frequency words) once per update.
It is one flat block on ASAP7, closed at a 1228.8 MHz sample clock with on-block
divide-by-2 and divide-by-4 clocks.

What is seen at the ports and registers is specified in the interface document.
This document gives the plan: data flow, clocking, resets,
floorplan, and the budgets that the implementation is held to.

Data flow
=========

Samples flow east to west along the strip.

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - clock
     - rate in
     - rate out
   * - decimator
     - ``mixer_halfband1``, ``halfband2``, ``halfband3``
     - ``clk_s``, ``clk_h``, ``clk_q``
     - 2 real per ``clk_s``
     - 1 complex per ``clk_q`` (307.2 MS/s)
   * - overlap buffer
     - ``overlap_buffer``, 2 x ``sram_1r1w`` (128x64)
     - write ``clk_q``, read ``clk_h``
     - 1 per ``clk_q``
     - 1 per ``clk_h``
   * - FFT
     - ``fft_r22sdf``, ``fft_stage``, ``twiddle_multiplier``, ``delay_line``
     - ``clk_h``
     - 1 per ``clk_h``
     - 1 bin per ``clk_h``, bit-reversed
   * - pilot extractor
     - ``pilot_extractor``, ``cordic``, ``sram_1rw`` (64x28)
     - ``clk_q``
     - 2 bins per ``clk_q``
     - 32 phases per window
   * - tracker
     - ``tracker``, ``comb_fit``, ``kalman_filter``, ``holdover``, 2 x ``sram_1rw`` (256x64)
     - ``clk_q``, gated
     - 1 fit per window
     - 1 state per window
   * - output unit
     - ``output_unit``
     - ``clk_q``
     - 1 state per window
     - DCO and LO words
   * - configuration
     - ``config_link``
     - ``clk_q``
     - packets
     - registers, table writes, swaps

A window is 256 samples at 307.2 MS/s and windows advance by a hop of 128 samples,
so one update is made every 128 ``clk_q`` cycles (2.4 MHz) and no window is dropped.
The FFT length sets both the update rate and the loop latency. Only N = 256 meets both:
at N = 512 the FFT flush alone is about 270 ``clk_q`` cycles and the loop latency about
430, and a 256-sample hop no longer fits a 128-entry overlap macro; at N = 128 a window
arrives every 64 cycles, less than the tracker loop of 108 cycles.

Clocking
========

``clk_s`` enters mid north and is the only functional clock input. ``clock_divider``
takes it straight from the root buffer and makes ``clk_h`` and ``clk_q`` with two
flip-flops. ``clk_h`` toggles on every ``clk_s`` edge, and ``clk_q`` toggles only on
the edges where ``clk_h`` rises, so the two always rise together, from any start state.
The divided clocks are never stopped.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - registers
   * - ``clk_s``
     - port, through ``u_mux_s``
     - 813.8 ps
     - mixer and first halfband, phase outputs
   * - ``clk_h``
     - divider, through ``u_mux_h``
     - 1627.6 ps
     - second halfband, overlap read side, FFT
   * - ``clk_q``
     - divider, through ``u_mux_q``
     - 3255.2 ps
     - third halfband, overlap write side, extractor, tracker, output unit, link
   * - ``scan_clk``
     - port, west edge
     - 10 ns
     - every scanned register in ``shift``

Each domain has a ``clock_mux`` (an SLVT AND-OR cell) that selects ``scan_clk`` when
``test_mode`` is high. The generated clocks ``clk_h`` and ``clk_q`` are defined on the
mux outputs, because in functional mode case analysis holds ``test_mode`` low and only
the divider output reaches the pin.

Every crossing is between edge-aligned clocks and is timed as an ordinary path with
one period of the faster clock; there is no multicycle path. A faster unit hands its
samples to a slower one in a pair register (``old`` and ``new``) that the slower clock
captures. The ``clk_s`` pair changes only on ``clk_s`` edges where ``clk_h`` does not
rise, so a ``clk_h`` capture never meets data launched on its own edge. This keeps a
zero-delay simulation, in which the divided clocks rise a delta after ``clk_s``, in
step with the silicon. The ``clk_h`` domain learns where a ``clk_q`` cycle starts from
``q_phase``, made from a ``clk_q`` toggle register sampled twice on ``clk_h``.

Insertion delay budget
----------------------

The divided clocks start one clock-to-output late, so their trees get less room than the
``clk_s`` tree. Budget at SS from the ``clk_s`` pin:

.. list-table::
   :header-rows: 1

   * - segment
     - ``clk_s``
     - ``clk_h``, ``clk_q``
   * - pin to divider (root buffer)
     - 
     - 60 ps
   * - divider clock-to-output and mux, SLVT
     - 
     - 90 ps
   * - tree
     - 350 ps
     - 270 ps
   * - total
     - 350 ps
     - 420 ps

Skew is held to 80 ps in each domain. At every register pair on a crossing, the launch
and capture clocks arrive within 80 ps of each other. The ``clk_s`` registers that feed
``clk_h`` are therefore delayed on purpose towards their ``clk_h`` partners, and the
``clk_h`` and ``clk_q`` trees are balanced to each other where they meet.

Resets
======

Resets are active low and asserted asynchronously at the pins. ``rst_s_n`` is the block
reset. It feeds all three synchronizers and re-phases the divider. ``rst_h_n`` and
``rst_q_n`` reset one domain alone. Each domain has a ``reset_sync`` with asynchronous
assertion and a three-stage release; in ``test_mode`` it is bypassed so that the pin
controls the reset. All other registers reset synchronously from their domain's
synchronized reset or not at all, because ASAP7 has no scan flip-flop with an
asynchronous reset. A clock-gated register bank has its gate enabled while its domain
is in reset. ``cfg_ready`` and ``out_valid`` are gated by the asynchronous
``clk_q``-domain reset (``rst_s_n`` and ``rst_q_n``), so neither port offers or takes a
transfer from the moment a reset asserts.

When ``rst_s_n`` asserts, three plain ``clk_s`` flip-flops detect its falling edge and
a one-cycle pulse re-phases the divider. The edges are counted from the first ``clk_s``
edge that samples ``rst_s_n`` low, which is edge 1:

.. list-table:: Divider re-phase after ``rst_s_n`` falls
   :header-rows: 1

   * - ``clk_s`` edge
     - ``{clk_q, clk_h}`` after the edge, as ``phase_*`` shows it
   * - 1 to 3
     - the usual steps
   * - 4
     - ``00`` from any state
   * - 5
     - ``11``, so ``clk_h`` and ``clk_q`` rise together
   * - 6 and later
     - the usual steps, with both clocks rising on edges 9, 13 and every fourth edge after

Edge 4 is an ordinary step only when the divider stood at ``01`` after edge 3. The
release of ``rst_s_n`` does not re-phase the divider, which keeps this count through the
release and after it until ``rst_s_n`` falls again. A fall inside the flip-flop's setup
window is taken by that edge or the next, so the count is exact in edges from the first
one that samples the low level, not in time from the fall. The divider keeps running
through the reset, so every domain's synchronous reset sees edges. The re-phase leaves no
pulse shorter than one ``clk_s`` period. The divider and its edge-detect flip-flops
power up in any state, so a block reset that asserts before the clock starts can still
force ``00`` on any of the first four edges. This is harmless, because every domain is
then in reset.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum
     - reason
   * - ``rst_s_n``
     - 8 ``clk_s`` cycles (6.5 ns)
     - the re-phase lands on edge 4 and ``clk_h`` and ``clk_q`` rise on edge 5, so a pulse
       of 5 cycles holds an edge of every clock, and 8 leaves three to spare
   * - ``rst_h_n``
     - 1 ``clk_h`` cycle (1.63 ns)
     - the ``clk_h`` domain gates no port, so the pulse need only clear the synchronizer,
       which then holds the domain in reset for three ``clk_h`` edges after the release
   * - ``rst_q_n``
     - 2 ``clk_q`` cycles (6.51 ns)
     - the pin gates ``cfg_ready`` and ``out_valid``, but ``link_ready`` and the output
       unit's valid flag behind the gate clear only on a ``clk_q`` edge that sees the
       synchronized reset. The assertion reaches them through the synchronizer's clear,
       the test-mode mux and the reset tree (up to the 800 ps that the SDC allows),
       while their clock arrives with the tree's insertion delay, so a pulse of one cycle
       can end before that edge. Two cycles hold such an edge at every port register

Every unit needs one edge of its synchronized reset, and each synchronizer gives at
least three after the release.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - reset
     - in its domain
     - seen by the others
   * - ``rst_h_n``
     - the second halfband, the overlap read side and the FFT restart; the window being
       read and the window leaving the FFT are lost
     - ``clk_q`` receives invalid pairs, so the hops that hold them are skipped; the
       tracker coasts on its prediction for each missing window and keeps sending a word
       every 128 ``clk_q`` cycles
   * - ``rst_q_n``
     - the third halfband, the overlap write side, the extractor, the tracker, the output
       unit and the link restart; registers return to their reset values, the link
       discards an interrupted packet, and the tracker is idle until a bank is swapped in
     - the FFT finishes the window in flight, which the extractor, now in reset, drops;
       ``clk_s`` and ``clk_h`` run on
   * - ``rst_s_n``
     - every domain restarts as above, and the divider is re-phased
     - 

Window parity after a reset
---------------------------

A pilot on an odd bin takes half a turn on odd windows (extractor notes, CORDIC).
The window number that sets the parity is the number of the window's older hop,
counted on the overlap buffer's write side from hop 0, the hop that starts with the
first valid sample after the write side leaves reset. Window 0 is therefore hops 0
and 1 of the count, and a lost window still advances the number. The model numbers
windows in the same way.

* After ``rst_q_n`` alone, or ``rst_s_n``, the write side restarts and the count
  starts again at hop 0. A window that was already read when the reset asserted can
  still leave the FFT after the release. It belongs to no count, arrives before any
  bank is live, and neither starts nor moves the count.
* After ``rst_h_n`` alone the write side runs on, so the count goes on through the
  reset. The windows that the reset costs still advance it.
* After staggered releases the count is that of the last ``rst_q_n`` (or
  ``rst_s_n``) release. While the ``clk_h`` domain is in reset the decimator
  delivers no valid sample, so a ``rst_h_n`` held past the ``rst_q_n`` release
  holds back hop 0 until after its own release. A ``rst_h_n`` pulse that leaves
  invalid samples in hop 0 costs window 0, and the first window of the count is
  then window 1, which is odd.

The extractor takes the parity from the overlap buffer's write bank when it captures
pair 0 of a window (extractor notes, window parity), so it follows this count. The
staggered run of the top-level testbench places staggered resets where a count started
at the first window captured after the release would give the other parity.

Floorplan
=========

The strip sits between the ADC front end to the south and the clock-synthesis cluster to
the north, so the decimator, the FFT and the tracker run end to end along it and data
flows east to west.

- The outline is a 4.5:1 rectangle with the long edges east-west: die 421.578 x 93.69 um,
  core 419.418 x 91.53 um (38,389 um2), inset by 1.08 um. It is frozen with the RTL (see
  Area).
- From east to west: the decimator at the ADC pins (south, east third), the two overlap
  macros, the FFT delay macros in stage order (128, 64, 32), the extractor with its
  table, the tracker with its two 42 um history macros stacked at the west end, the
  output unit under the north pins (west half) and the configuration link at the west
  edge.
- Every macro is flush with the north or south core edge with its pins facing the logic
  that reads it, and a 4 um halo leaves a channel for hold buffers on the pin side.
- ``clk_s`` enters mid north and the divider sits beside it, so all three trees leave
  one root towards both ends.
- Signals route on M1 to M7. The power grid runs to M9, with M8 and M9 for supply only.

Area
----

The first synthesis of the full design at N = 256 gave 132,632 cells and 13,341
flip-flops, against the 52,000 cells and 8,500 flip-flops of the plan. The FFT holds
about 30,000 cells, so N = 128 would not bring the count near the plan, and N = 512
breaks the latency budget and the overlap macros; N stays 256 and the planned size is
corrected to the measured one. Three-multiplier twiddles then took the FFT from 32,600
to 24,800 cells before mapping.

.. list-table:: Core sizing
   :header-rows: 1

   * - item
     - um2
   * - standard cells after synthesis
     - 16,860
   * - scan flip-flops in place of plain ones
     - 970
   * - clock tree and repair, 8 to 24% of the cell area
     - 1,430 to 4,280
   * - SRAM macros (two 256x64, three 128x64, 64x64, 32x46, 64x28)
     - 2,390
   * - sum
     - 21,650 to 24,500
   * - 54% of the 40,900 um2 core
     - 22,090

The first placement filled 49.2% of the core (run r3 in ``runs/``), which left the
tree and repair about 5 points; after the tree and global route of run r5 the cells and
macros took 20,740 um2, 50.7% of that core. The outline is frozen at RTL freeze from that
area at 54%: a core of 38,389 um2 in a 4.5:1 die of whole rows (347) and sites, die
421.578 x 93.69 um and core 419.418 x 91.53 um. Run r7 is the first on the frozen
outline.

IR drop budget
--------------

The limit is 3% of the supply on each rail, 21 mV at the typical corner (0.70 V) at
which sign-off computes power, and it is the block's own drop from the feed points that
integration gives it. Integration feeds VDD and VSS from the chip grid above M9 through
points on the M9 straps, and sign-off is given those points, not every strap:

- VDD at x = 9.28 + 43.2 k um and VSS at x = 27.68 + 43.2 k um (k = 0 to 9), every
  fourth M9 strap of each rail;
- each of them at y = 24.16 um and y = 72.48 um, a quarter and three quarters of the
  height, so 20 points a rail.

The grid has M1 and M2 rails on the rows, M5 and M6 straps at 5.4 um and M7 at 10.8 um.
M8 (horizontal) and M9 (vertical) carry 2.0 um straps in ``VSS``, ``VDD`` pairs 3.2 um
apart, at a pitch of 6.4 um on M8 and 10.8 um on M9 across the whole core
(``flow/pdn.tcl``, read from the floorplan database of run r17). The east half, where
the five ``clk_h`` macros (15 mW by the plan's figure of 3 mW each) and the 1228.8 MHz
decimator make the hot spot, has the same grid as the rest. The drop is measured by
sign-off's ``ir`` check on the routed design with the workload's activity.

Hierarchy
---------

The block is hardened flat, as one partition: there is no hardened sub-block and no
abstract, so flat timing across a hierarchy does not apply, and the whole IR drop
budget is the block's own.

Latency budget
==============

From the last window sample written into the overlap buffer to the new DCO word at the
port, in ``clk_q`` cycles, as built:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - running
   * - overlap read of the last sample and FFT flush to the capture of the last bin
     - 140
     - 140
   * - extractor: accumulate, holding copy and CORDIC to the first phase
     - 12
     - 152
   * - 32 phases through the CORDIC, fit streaming
     - 31
     - 183
   * - fit close, Kalman step and output unit to ``out_valid``
     - 26
     - 209
   * - margin against 400
     - 191
     - 400

The tracker cannot add stages to make timing: a longer delay narrows the PLL loop and
raises LO jitter. The bench measures the figure from the ports in every run of the
sustained workload.

Tracker loop budget
===================

The fit of window k + 1 needs the prediction from window k when its first phase leaves
the CORDIC, 128 cycles after window k's first phase. Counted from the first phase of a
window:

.. list-table::
   :header-rows: 1

   * - event
     - cycle
     - budget
   * - fit complete
     - 39
     - 40
   * - prediction ready
     - 47
     - 48
   * - ``out_valid``
     - 57
     -
   * - Kalman gain ready, sequencer idle
     - 79
     - 108
   * - next first phase
     - 128
     - 128

The unit test asserts that the prediction is ready before every first phase.

.. include:: units/decimator.rst
.. include:: units/overlap.rst
.. include:: units/fft.rst
.. include:: units/extractor.rst
.. include:: units/tracker.rst
.. include:: units/config_link.rst
.. include:: units/verification.rst
