=============
Design review
=============

The plan was reviewed twice before design work, the first time from the requirements and
the plan, the second time from the plan alone. Each row gives the failing case, its
severity, the fix now in the specification, and the test or run that covers it. Bench
runs are named by their plusargs (``+test=NAME``), unit tests by their folder under
``tests/unit``.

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
     - The limit is the block's own drop from the stated feed points; the grid is denser
       over the east half.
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
