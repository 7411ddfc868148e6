==========================
beacon_cru interface
==========================

``beacon_cru`` takes two 12-bit ADC samples per ``clk_s`` cycle on its south edge,
configuration packets on its west edge, and sends a DCO word and four LO words once
per update on its north edge. This document gives everything that is seen at the
ports and registers.

Ports
=====

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - dir
     - width
     - clock
     - description
   * - north, middle
     - ``clk_s``
     - in
     - 1
     -
     - sample clock, 1228.8 MHz
   * - south, east third
     - ``adc_sample0``, ``adc_sample1``
     - in
     - 12 each
     - ``clk_s``
     - two's complement ADC samples; ``adc_sample0`` is the earlier of the two
   * - north, west half
     - ``out_dco``
     - out
     - 32
     - ``clk_q``
     - DCO word for the sample PLL
   * - north, west half
     - ``out_lo0`` to ``out_lo3``
     - out
     - 32 each
     - ``clk_q``
     - LO synthesizer frequency words
   * - north, west half
     - ``out_valid``
     - out
     - 1
     - ``clk_q``
     - high for one ``clk_q`` cycle with each new set of words
   * - north, west half
     - ``out_status``
     - out
     - 4
     - ``clk_q``
     - tracker state, link error, swap pending
   * - north, west half
     - ``phase_north``
     - out
     - 2
     - ``clk_s``
     - divider state, ``{clk_q, clk_h}``
   * - west
     - ``cfg_data``
     - in
     - 32
     - ``clk_q``
     - packet word
   * - west
     - ``cfg_valid``, ``cfg_first``, ``cfg_last``
     - in
     - 1 each
     - ``clk_q``
     - word valid, first word of a packet, last word of a packet
   * - west
     - ``cfg_ready``
     - out
     - 1
     - ``clk_q``
     - the word on ``cfg_data`` is taken when ``cfg_valid`` and ``cfg_ready`` are high at a ``clk_q`` edge
   * - west
     - ``phase_west``
     - out
     - 2
     - ``clk_s``
     - divider state, ``{clk_q, clk_h}``
   * - west
     - ``rst_s_n``
     - in
     - 1
     - none
     - block reset, active low, asynchronous assertion
   * - west
     - ``rst_h_n``, ``rst_q_n``
     - in
     - 1 each
     - none
     - reset of the ``clk_h`` or ``clk_q`` domain alone, active low
   * - west
     - ``scan_clk``, ``test_mode``, ``scan_en``
     - in
     - 1 each
     -
     - scan clock (100 MHz), clock and reset bypass, shift enable
   * - west
     - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - ``scan_clk``
     - scan chains

In functional operation ``test_mode`` and ``scan_en`` are held low and ``scan_clk``
may stop.

Clock phase at the ports
========================

``clk_h`` and ``clk_q`` are made inside the block and are not seen at the ports.
``phase_north`` and ``phase_west`` show them instead: after every ``clk_s`` edge they
hold ``{clk_q, clk_h}`` as the divider drives them after that same edge. The divider
steps through ``11``, ``10``, ``01``, ``00`` and back to ``11``, so ``clk_h`` and
``clk_q`` both rise on the edge after which the ports show ``11``. A port on ``clk_q``
is therefore sampled and launched on the ``clk_s`` edges after which ``phase_*`` is
``11``. From any state the divider reaches this sequence within one ``clk_s`` cycle,
and ``clk_q`` never rises without ``clk_h``.
