=============
Design review
=============

The plan was reviewed twice before design work, the first time from the requirements and
the plan, the second time from the plan alone. Each row gives the failing case, its
severity, the fix now in the specification, and the test or run that covers it. Bench
runs are named by their plusargs (``+test=NAME``), unit tests by their folder under
``tests/unit``. The window parity fix, a later change to the design, was reviewed in the
same way. The tracking residual's reference, a second later change, closes the file.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The block reset held the divider, so ``clk_h`` and ``clk_q`` stopped and their
       synchronous resets never acted; ``out_valid`` and ``cfg_ready`` kept their values.
     - high
     - The divider is re-phased by a one-cycle pulse when ``rst_s_n`` asserts and keeps
       running; ``rst_s_n`` feeds every domain's synchronizer.
     - ``+test=reset`` (``rst_s_n`` in mid-traffic at its minimum length), four-state run
   * - L2
     - A ``clk_q`` reset in mid-packet let the link take a data word as a header.
     - high
     - ``cfg_ready`` is gated by the asynchronous reset; after a ``clk_q`` reset the link
       discards words until the next ``cfg_first``.
     - ``+test=reset``, ``+test=config``, ``tests/unit/config_link``
   * - L3
     - Clock-gated tracker registers got no edge during reset and kept old state.
     - medium
     - A gated bank's enable is forced on while its domain is in reset.
     - four-state run, ``+test=restart`` (first updates after each reset compared word for word)
   * - L4
     - Wrapping each pilot's residual alone false-locks for timing errors above 0.65 ns.
     - high
     - Acquisition unwraps in frequency order and initializes the Kalman state after every
       reset and at holdover exit.
     - ``+test=acquire`` (0.7 ns, 1.0 ns and several ns), ``+test=holdover``, ``tests/unit/tracker``
   * - L5
     - The bank swap copied positions through the single port while bins arrived, and a
       second packet could write the pending bank.
     - medium
     - Positions load into shadow registers during the window before the swap; table writes
       wait from the swap request until it takes effect.
     - ``+test=config``, ``tests/unit/extractor``
   * - B1
     - The divided clocks could not meet 420 ps of insertion delay.
     - high
     - Generated clocks on the mux output, SLVT divider, mux and trunks, a budget per segment,
       delay on the ``clk_s`` crossing registers.
     - insertion and crossing-pair script on every routed run
   * - B2
     - The tracker loop left about 2 cycles for the prediction.
     - medium
     - Fit 40, update 60 and prediction 8 cycles within 128, with a two-multiplier update.
     - assertion in ``tests/unit/tracker`` and in ``+test=workload`` and ``+test=holdover``
   * - B3
     - Only N = 256 meets the latency and tracker budgets.
     - medium
     - N stays 256.
     - first synthesis record in ``runs/``
   * - B4
     - The core was undersized for the scan flip-flops and repair.
     - medium
     - The core is sized from the area after scan and repair.
     - utilization script on the placed and routed design
   * - B5
     - Static IR drop in the east half could exceed 3%.
     - medium (estimate)
     - The limit is the block's own drop from the stated feed points. One uniform grid
       covers the core, with 2.0 um M9 straps in ``VSS``, ``VDD`` pairs every 10.8 um and
       2.0 um M8 straps at a 6.4 um pitch, fed on every fourth M9 strap of each rail.
     - sign-off ``ir`` with the feed points of the specification
   * - O1
     - The first window after a swap used old positions (as L5 a).
     - high
     - As L5.
     - As L5.
   * - O2
     - A window was fitted with the next bank's weights.
     - medium
     - Weights travel with the sums into the holding bank; the retired bank takes no writes
       until the fit of its last window has ended.
     - ``+test=config``, ``tests/unit/extractor``
   * - O3
     - The budgets hold only at N = 256 (as B3, with the memory case).
     - medium
     - As B3.
     - As B3.
   * - O4
     - A table packet right after a swap request landed in the bank about to become active
       (as L5 b).
     - medium
     - As L5.
     - ``+test=config``, ``tests/unit/extractor``
   * - O5
     - A window boundary could fall inside a ``clk_q`` capture pair.
     - low
     - N - 1 plus the FFT pipeline depth is even.
     - assertion in ``tests/unit/fft``; workload pilot at bin 0 or 255

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The first complete packet after a reset was discarded up to its ``cfg_last``,
       although the source had been idle, so a later swap activated an unwritten bank.
     - high
     - A ``cfg_first`` input marks the first word of each packet. After a reset the link
       discards words only until the next ``cfg_first`` and takes that packet whole.
     - ``+test=config``, ``+test=reset``, ``tests/unit/config_link``
   * - R2
     - The tracker acquired on an undefined table after reset and did not acquire again when
       the real table was swapped in.
     - high
     - After every ``clk_q`` reset the tracker stays idle with ``out_valid`` low until a
       bank swap has taken effect, and acquires on the first whole window captured with it.
     - ``+test=idle``, ``tests/unit/tracker``

Window parity fix
=================

The parity fix adds one net inside the block, from the overlap buffer's ``write_bank``
to the extractor's ``overlap_bank``, and removes the extractor's hop timer. It was
checked against the specification (resets, window parity after a reset), the overlap
buffer notes (crossing and read schedule) and the FFT notes (exact latency). The row
below is the fault that the fix closes. No further fault was found, and no crossing
scheme or timing exception is needed.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - After a short ``rst_q_n`` the extractor captured a window left in the FFT and
       counted the parity from it. With ``rst_h_n`` held until window 0 of the new count
       came 384 to 511 cycles later, modulo 256, the half turn went to the even windows
       and every update after acquisition differed from the model.
     - high
     - The extractor loads the parity from the overlap buffer's write bank at pair 0 of
       each window, and the hop timer is removed.
     - ``+test=staggered`` (its five window parity placements), ``tests/unit/extractor``,
       ``tests/unit/overlap``

What was checked:

* ``write_bank`` is a ``clk_q`` register of the overlap write side, and the extractor
  runs on ``clk_q``. Both take the one synchronized ``clk_q`` reset, so the net crosses
  no clock and no reset domain. It is an ordinary path of one ``clk_q`` period. Neither
  mode's constraints name an instance of either unit, so none refers to the removed
  registers.
* The write side's position at pair 0 follows from the two notes. Let 2T be the
  ``clk_h`` edge that writes sample 0 of hop k, so that window k - 1 is being read.
  Its ``out_first`` is high in cycle 2T + 4, ``bin_first_old`` in cycle 2T + 279, and
  the parity loads at edge 2T + 282, which writes sample 13 of hop k + 1. That hop has
  the parity of window k - 1. Every step is a fixed pipeline started by the write side's
  own hop, so the position does not depend on any reset. The parity stays right for a
  change of that latency from 13 ``clk_q`` cycles shorter to 114 cycles longer.
* After ``rst_q_n`` alone or ``rst_s_n``, ``write_bank`` returns to 0 together with the
  extractor, and hop 0 is written to bank 0. A window left in the FFT reaches pair 0
  before the write side's first write, with ``write_bank`` at 0 and ``table_ready``
  low. A swap takes effect no sooner than 32 shadow reads after its request, so no bank
  can be live for that window. After ``rst_h_n`` alone the write side and its bank run
  on. After staggered releases hop 0 starts with the first valid sample after the
  ``rst_q_n`` release, which a ``rst_h_n`` still held delays, as the specification
  states.
* A copy of the bench with a probe recorded the write side at every pair 0 in the
  twelve runs of the top-level testbench and in the five window parity placements,
  which were then runs of their own. All 602 windows captured while the write side ran
  found it at sample 13 of the hop two after the window's older hop, with the matching
  bank. The five windows left in the FFT, in the staggered run and in four of those
  parity runs, came before the write side's first write and with ``table_ready`` low.
* A random sequence of 7,200 reset events on the top level with the fix (``rst_q_n``,
  ``rst_h_n`` and ``rst_s_n`` alone, staggered in both orders, and short ``rst_q_n``
  pulses with a long ``rst_h_n`` after them) captured 9,904 windows. All 9,834 captured
  while the write side ran gave the same result. The other 70 were windows left in the
  FFT, captured 1 to 9 cycles after the extractor's release and before the write
  side's first write. The probe and the random sequence are not part of the project.
* The net joins two scanned ``clk_q`` flip-flops, so it stays inside one chain domain,
  and in shift it is a functional path that ``scan_en`` deselects. In ``test_mode`` both
  units take the same reset pin through the bypassed synchronizer.
* The overlap macros sit at 0.83 of the core width and the pilot table at 0.47, so the
  net is a buffered wire of about 150 um against a ``clk_q`` period of 3.26 ns. This is
  an estimate from the macro plan, not from a placed netlist.
* With the fix the top-level testbench, the unit tests and the four-state run pass.
  Without it the staggered run fails at the hold 451, hold 640 and odd first
  placements.

Not checked, because they need a netlist and a layout built with the fix: the
gate-level bench, equivalence, the sign-off crossing and timing checks, and the scan
shift simulation.

Tracking residual reference
===========================

The change adds one 16-bit register and one operand to the second stage of ``comb_fit``,
inside the ``clk_q`` domain and behind the fit's own clock gate. The row below is the fault
that it closes.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - A phase common to all pilots, which acquisition ignores, reached the tracking
       residual's per-pilot wrap. The mixer sign gives every pilot half a turn after a
       release with one parity of ``e0``, and the eight-bin comb is acquired modulo 128 T,
       which turns every pilot by half a turn. With every residual near half a turn the
       wrap split them, and the timing phase moved by up to 0.47 T after the acquisition.
     - high
     - In tracking every residual is taken against pilot 0's before the wrap. The weights
       sum to zero, so the fit is otherwise unchanged.
     - ``+test=acquire`` (its ``release_phase`` and ``comb_alias`` parts),
       ``tests/unit/tracker`` (case ``common_phase``), the tracker model's reference checks

Acquisition step reference
==========================

The change adds one 16-bit register, one flag and four adders to the second stage of
``comb_fit`` and its link, inside the ``clk_q`` domain and behind the fit's own clock
gate. The pipeline, the update every 128 cycles and the loop latency of 209 cycles
are unchanged. The row below is the fault that it closes.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T2
     - Acquisition wrapped every phase step between frequency neighbours alone, and the
       step across zero too, and then summed them. Near ``d = +-512 / g`` every step is
       near half a turn, and noise put some at +1/2 and the rest at -1/2 turn, so the
       chain bent and the fit agreed with no alias (the eight-bin comb at 64.0 T was
       acquired as -5.27 T). With unequal gaps the steps wrap differently beyond
       ``512 / g``, so such a comb was acquired falsely at most timing phases.
     - high
     - Every step, and the step across zero, is wrapped against the window's first step.
       The pilot table requires evenly spaced pilots, so a comb with unequal gaps is
       forbidden input.
     - ``+test=acquire`` (its ``comb_edge`` part), ``tests/unit/tracker`` (case
       ``acquisition_edge``), the tracker model's reference checks
