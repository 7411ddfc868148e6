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
     - only the word on ``cfg_data`` at a ``clk_q`` edge with ``cfg_valid`` and ``cfg_ready`` high is
       taken. The source may withdraw an offered word before it is taken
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
and ``clk_q`` never rises without ``clk_h``. In ``test_mode`` the phase ports are not
specified.


ADC samples and windows
=======================

``adc_sample0`` and ``adc_sample1`` are registered on every ``clk_s`` rising edge.
When ``rst_s_n`` is released just after ``clk_s`` edge r, the pair registered on edge
r + 4 is pair 0: the first that the mixer takes, with mixer phase 0. A decimated sample
is made from 112 consecutive pairs, and its newest pair P is one registered on a
``clk_s`` edge two edges after a ``clk_q`` rising edge (three edges before the next).
The sample leaves the decimator on the ``clk_q`` edge 18 ``clk_s`` cycles after the
edge that registered P; the first valid one has P >= 111. Hop 0 of the overlap buffer
starts with the first valid decimated sample after the ``clk_q`` domain leaves reset,
and window k (k >= 1) is hops k - 1 and k. The specification's decimator section gives
the filters and the exact rule per release phase.

Updates
=======

While the tracker runs, ``out_valid`` is high for one ``clk_q`` cycle every 128
``clk_q`` cycles, one update per window, in tracking and in holdover alike, and all five
words and ``out_status`` change in that cycle. After every reset of the ``clk_q``
domain ``out_valid`` stays low until a table bank has been swapped in and a whole
window has been captured with it; the first update is the acquisition of that window
(``out_status[1:0]`` = 1). Windows are 256 samples at 307.2 MS/s with a hop of 128;
hop counting starts at the first decimated sample after the ``clk_q`` domain leaves
reset.

.. list-table:: ``out_status``
   :header-rows: 1

   * - bits
     - meaning
   * - 1:0
     - tracker state of this update: 0 idle, 1 acquiring, 2 tracking, 3 holdover
   * - 2
     - sticky link error: a malformed packet, or words discarded after a reset;
       cleared by STATUS_CLEAR
   * - 3
     - a bank swap is pending

Configuration packets
=====================

A packet is a header word with ``cfg_first`` high, followed by L data words.

.. include:: units/config_link.rst
   :start-after: A packet is a header word with ``cfg_first`` high, followed by L data words.
   :end-before: Verification

Pilot table
===========

The table holds two banks of 32 entries. Packets write the idle bank, and a SWAP makes
it active at a window boundary. Bins are FFT bins of 1.2 MHz (0 to 127 above the
614.4 MHz band centre, 128 to 255 below it, read as signed numbers). A bank must meet
three rules:

* its entries are sorted by bin position,
* its fit weights sum to exactly zero,
* its pilots are evenly spaced in frequency, so every gap between frequency neighbours,
  including the gap across zero, is the same number of bins.

Acquisition relies on the last rule (tracker notes, comb fit). A bank that breaks it
is not detected, and the tracker then acquires a false timing phase at most phases.
The decimator's flat band is bins -102 to +102; pilots further out are passed but take
aliases from outside the band. Swap timing and the table port are in the extractor section of the
specification.

Registers
=========

Registers 0 to 14 are read continuously by the tracker and the output unit. A write
takes effect from the next window event, gains, shifts, scales and bases from the next
update, at the edges given below, and ``HOLD_DRIFT`` when a holdover readback ends.
Register 15 is STATUS_CLEAR.

.. include:: units/tracker.rst
   :start-after: Register 15 is the link's ``STATUS_CLEAR``.
   :end-before: For the top, with register 15 at zero
