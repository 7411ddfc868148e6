========================================
beacon_cru specification
========================================

The central unit adds a comb of 32 pilot tones to the IF that it sends over fiber.
``beacon_cru`` samples that IF, measures the timing of the local sample clock against
the central unit's reference from the phases of the pilots, and steers the sample PLL
(a 32-bit DCO word) and four LO synthesizers (32-bit frequency words) once per update.
It is one flat block on ASAP7, closed at a 1228.8 MHz sample clock with on-block
divide-by-2 and divide-by-4 clocks.

What is seen at the ports and registers is specified in the interface document
(``doc/interface.rst``). This document gives the plan: data flow, clocking, resets,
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

.. include:: units/decimator.rst
.. include:: units/overlap.rst
.. include:: units/fft.rst
.. include:: units/extractor.rst
.. include:: units/tracker.rst
.. include:: units/config_link.rst
