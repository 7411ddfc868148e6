Decimator
=========

The decimator turns the real 12-bit ADC stream at 2457.6 MS/s into complex 16-bit samples at
307.2 MS/s, centred on fs/4 (614.4 MHz). It mixes by exp(-j*pi*n/2) and decimates by 8 in three
halfband stages. Each stage runs on the clock of its output rate and takes two samples per cycle in
polyphase form:

- ``mixer_halfband1`` on ``clk_s`` takes one ADC pair per cycle and gives one complex sample.
- ``halfband2`` on ``clk_h`` captures two of those per cycle and gives one.
- ``halfband3`` on ``clk_q`` captures two per cycle and gives one, with ``out_valid``.

The bit-exact model is ``model/decimator.py``. It holds the coefficients, a vectorised model of each
stage and of the chain, a register-level model of all three clocks and resets (``simulate``), the
response and noise figures below, and the generator of the unit test vectors.

Data path
---------

After the mix, even ADC samples land on the I axis and odd ones on the Q axis, with a sign that
turns every pair (``(-1)^m`` for pair ``m``). The first halfband puts its centre tap on the even
samples, so its I output is a pure delay of ``sample0`` and only the Q rail needs the odd-tap FIR.
Output ``m`` of stage 1 is

- I = ``(-1)^m * 8 * sample0[m-2]``
- Q = ``(-1)^m * (a1*(x[m-3]-x[m-2]) - a2*(x[m-4]-x[m-1]) + a3*(x[m-5]-x[m])) * 16``, where
  ``x[k]`` is ``sample1`` of pair ``k``.

The mixer sign costs no negator on the Q rail, because the differences simply take their operands
swapped on odd pairs. The I rail takes one 13-bit negation.

Stages 2 and 3 use the same structure on both rails. Of each captured pair, the ``new`` sample
feeds the symmetric side taps (a pre-add per tap pair, then a shift-and-add product) and the
``old`` sample goes to the centre tap of 1/2, so every output uses the newest captured sample.

Coefficients
------------

The halfbands were designed equiripple for a passband edge of 122.88 MHz at the output (0.4 of the
output rate) and quantized to canonical signed digits, with the digit count kept low while each
stage stays above 77 dB of stopband. Side tap ``a_k`` sits at offsets +-(2k-1) from the centre tap,
in units of 2^-B. The centre tap is 1/2 in every stage.

.. list-table::
   :header-rows: 1

   * - stage
     - taps
     - B
     - a_1 ... a_K
     - signed digits
   * - 1
     - 11
     - 11
     - 607, -111, 16
     - 8
   * - 2
     - 15
     - 13
     - 2480, -547, 133, -18
     - 13
   * - 3
     - 47
     - 16
     - 20740, -6596, 3602, -2228, 1424, -904, 558, -328, 180, -88, 38, -12
     - 44

The DC gain is exactly 1 in stages 1 and 2 and 1.00006 in stage 3.

Response
--------

Figures from ``python3 model/decimator.py --report``. Frequencies are offsets from the band centre.
Alias rejection is the output gain at a frequency over the largest gain of any input frequency that
folds onto it.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - passband ripple, 0 to 122.88 MHz
     - 0.004 dB
   * - alias rejection, 0 to 122.88 MHz
     - 77.8 dB or more
   * - stopband, stage 1 / 2 / 3
     - 83.6 / 80.6 / 77.5 dB
   * - gain at 130 / 138.24 / 150 MHz
     - -0.08 / -0.70 / -4.1 dB
   * - alias rejection at 130 / 138.24 / 150 MHz
     - 40.5 / 21.7 / 4.5 dB
   * - gain at the band edge, 153.6 MHz
     - -6.05 dB

The usable band is therefore +-122.88 MHz, which is FFT bins -102 to +102 at 1.2 MHz per bin.
Pilots placed further out are still passed but take aliases from the band 153.6 to 184.32 MHz
away from the centre, so the pilot table should keep them inside that range unless that band is
known to be empty. Widening the band to +-138.24 MHz would need about 91 taps in stage 3.

Word widths and rounding
------------------------

Every word between stages is 16-bit two's complement, scaled so that one ADC LSB is 16 LSB. A
full-scale real tone gives a complex amplitude of 16376 (-6 dB of the word).

- Products are sums of shifted pre-added samples. Every term that falls below a sixteenth of the
  output LSB is truncated (arithmetic shift, rounding towards minus infinity), so each sum carries
  4 guard bits and is 20 bits wide. The term of a negative digit is the truncated shifted operand,
  subtracted.
- The output is ``(sum + R) >>> 4``. R is half an output LSB (8) less the mean truncation error of
  the terms, rounded to a guard LSB: 7 in stage 1, 7 in stage 2 and 8 in stage 3.
- There is no saturation. For any 12-bit input sequence the L1 norm of the filters bounds the
  stage 1 output at 23482 LSB, the stage 2 output at 23271 and the final output at 29907, plus a
  few LSB of rounding, so no word or sum can overflow. The unit test drives the input sequences
  that reach the final bound on the I and Q rails.

Noise budget
------------

The 12-bit ADC gives 74.0 dB for a full-scale tone over its Nyquist band. Decimation keeps one
eighth of the noise bandwidth and half of the real tone's power, so the ADC alone allows 80.0 dB
at the output. Rounding is budgeted 10 dB below the ADC noise at every stage. The model measures
each stage with a full-scale tone 37.2 MHz above the centre over 65536 pairs, against the same
filters in floating point. SNR is over the full band of each stage's output.

.. list-table::
   :header-rows: 1

   * - stage output
     - rate
     - rounding alone
     - ADC alone
     - total
   * - stage 1
     - 1228.8 MS/s
     - 95.1 dB
     - 74.6 dB
     - 74.6 dB
   * - stage 2
     - 614.4 MS/s
     - 91.0 dB
     - 77.2 dB
     - 77.1 dB
   * - stage 3
     - 307.2 MS/s
     - 89.5 dB
     - 79.8 dB
     - 79.6 dB

The data path costs 0.2 dB against the ADC.

Ports
-----

All samples are signed. ``rst_n`` is the domain's synchronized reset, used synchronously.

``mixer_halfband1`` (``clk`` = ``clk_s``):

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``clk_s`` and its domain reset
   * - ``h_high``
     - in
     - 1
     - level of ``clk_h`` after the last ``clk_s`` edge, from a ``clk_s`` register at the top
   * - ``adc_sample0``, ``adc_sample1``
     - in
     - 12
     - ADC pair, ``adc_sample0`` earlier, registered at the unit's input
   * - ``pair_valid_old``, ``pair_valid_new``
     - out
     - 1
     - valid flag of each pair element
   * - ``pair_i_old``, ``pair_q_old``
     - out
     - 16
     - output registered one edge before the pair was loaded
   * - ``pair_i_new``, ``pair_q_new``
     - out
     - 16
     - output registered on the edge that loaded the pair

``halfband2`` (``clk`` = ``clk_h``) has the inputs ``in_valid_old``, ``in_valid_new``,
``in_i_old``, ``in_q_old``, ``in_i_new`` and ``in_q_new``, wired to the stage 1 pair, and the same
six pair outputs as stage 1, updated on ``clk_h``.

``halfband3`` (``clk`` = ``clk_q``) has the same six inputs, wired to the stage 2 pair, and the
outputs ``out_valid`` (1), ``out_i`` (16) and ``out_q`` (16), registered.

The pair registers of stages 2 and 3 follow the crossing rule of the block: ``old`` takes ``new``
on every edge of the unit's clock, and the slower unit captures both on its own edge, which is also
an edge of the faster clock.

Stage 1 holds its pair instead. Its output sample register still updates on every ``clk_s`` edge,
but the pair loads only on edges where ``h_high`` is 1, which are the edges where ``clk_h`` falls.
``new`` then takes the sample registered on that edge and ``old`` the one from the edge before, and
both hold for two ``clk_s`` cycles. We do this because ``clk_h`` comes from a divider flip-flop on
``clk_s``. In zero-delay simulation (RTL or gate level) a ``clk_h`` flip-flop samples the ``clk_s``
registers after they have updated on the same edge, while the silicon samples them before. Because
the pair never changes on an edge where ``clk_h`` rises, a ``clk_h`` capture never meets data
launched on its own edge, so both see the same pairing. The pairing and the latency to
``pair_new`` are the same as with a pair that updates every edge.

Timing
------

Pipelines, in edges of each unit's own clock:

.. list-table::
   :header-rows: 1

   * - unit
     - stages
     - budget per stage
   * - ``mixer_halfband1``
     - input register, differences, two partial products, output pair: 3 edges input to ``pair_new``
     - 2 adder levels
   * - ``halfband2``
     - capture, pre-add and products, output pair: 2 edges capture to ``pair_new``
     - 4 adder levels
   * - ``halfband3``
     - capture, pre-add and three partial sums, output: 2 edges capture to ``out_i``
     - 6 adder levels

Number the ``clk_s`` edges so that ``clk_q`` rises on multiples of 4, and let ``e0`` be the edge
that registers ADC pair 0, the first pair after the ``clk_s`` reset. The decimated samples are then
made as follows, provided that ``clk_h`` and ``clk_q`` left reset before the first valid sample
reached them:

- A decimated sample is made from 112 consecutive pairs, ``P-111`` to ``P``, where its newest pair
  ``P`` satisfies ``(e0 + P) mod 4 = 2``.
- It is presented by ``halfband3`` after the ``clk_q`` edge ``e0 + P + 18``. The latency from the
  edge that registers the newest pair to the ``clk_q`` edge that presents the sample is therefore
  18 ``clk_s`` cycles at any phase.
- The first valid sample has the smallest such ``P`` from 111 upwards.

When all three domains leave reset on one ``clk_q`` edge, so that ``e0`` is that edge, decimated
sample k is made from pairs ``3 + 4k`` to ``114 + 4k`` and appears after edge ``e0 + 132 + 4k``.
``out_valid`` rises 132 ``clk_s`` cycles (33 ``clk_q`` cycles) after the release and stays high.
``pairs_of_output(k, phase)`` in the model gives the pairs and edge for each phase ``e0 mod 4``.

The filters are linear-phase, with the centre of the 224-sample span 111.5 ADC samples before the
newest sample, so a signal reaches the output 55.75 + 18 = 73.75 ``clk_s`` cycles (60.0 ns) after
it is registered.

Valid flags and resets
----------------------

Datapath registers are not reset. Every valid flag, the fill counters and the mixer phase reset
synchronously, so one edge of the unit's own clock with ``rst_n`` low clears the unit. That is the
minimum reset length of each unit. The block's reset synchronizers stretch every reset to three
edges, which is more than enough.

- ``mixer_halfband1`` counts the pairs registered since reset up to 6. An output is valid once its
  6 pairs are all from after the reset. The first valid output is registered on edge ``e0 + 8``,
  so ``pair_valid_new`` rises after ``e0 + 8`` if that edge loads the pair and after ``e0 + 9``
  otherwise. The pair valid flags also change only on load edges. After a reset edge the next
  load edge clears them, which is always before the next ``clk_h`` capture. The mixer phase
  restarts at pair 0.
- ``halfband2`` and ``halfband3`` count the consecutive valid inputs that end at the newest one,
  saturating at the filter length (15 and 47). A captured pair adds 2. A pair whose ``new`` is
  invalid clears the count, and a pair with only ``new`` valid sets it to 1. An output is valid when
  the count has reached the filter length.

Below, the release of a domain is the first edge of its clock that samples ``rst_n`` high.
A reset of one domain alone leaves the other domains running. The samples that cross from a
domain in reset carry valid 0, so every stage after it flushes and refills. The model gives these
figures for a reset of one edge in the middle of traffic:

.. list-table::
   :header-rows: 1

   * - domain in reset
     - ``out_valid`` falls
     - ``out_valid`` returns
     - outputs lost
   * - ``clk_q`` alone
     - at the first ``clk_q`` edge in reset
     - 25 ``clk_q`` cycles after release
     - 26
   * - ``clk_h`` alone
     - at the third ``clk_q`` edge after the first ``clk_h`` edge in reset
     - 30 to 31 ``clk_q`` cycles after release
     - 28
   * - ``clk_s`` alone
     - at the fourth or fifth ``clk_q`` edge after the first ``clk_s`` edge in reset
     - 32 to 33 ``clk_q`` cycles after release
     - 28 or 29

Note the following:

- The mixer phase restarts at pair 0 after a ``clk_s`` reset, while the decimated samples are
  taken on the ``clk_q`` grid, so the baseband carries a sign of ``(-1)^e0``. After a release
  with one parity of ``e0`` every pilot reaches the FFT turned by half a turn. The tracker's fits
  are blind to a phase common to all pilots (tracker notes, signal model). The overlap buffer
  discards every window that holds an invalid sample, and so never sees the sign change inside a
  window.
- At block level ``rst_s_n`` resets every domain, so ``clk_s`` alone happens only inside this unit
  test. ``rst_h_n`` or ``rst_q_n`` alone behaves as in the table.

Verification
------------

``make -C tests/unit/decimator`` (or ``python3 tests/unit/decimator/run.py``) builds the three
units with Verilator and runs them on the vectors in ``tests/cases/decimator/``. The bench drives
``clk_s``, ``clk_h`` and ``clk_q`` from one process so that they rise together, drives ``h_high``
with the ``clk_h`` level after each edge, and compares on
every ``clk_s`` edge the valid flags of all three units and every valid word, bit for bit, with
``simulate``. It also checks independently that ``out_valid`` rises 132 edges after a release on a
``clk_q`` edge. ``python3 tests/unit/decimator/run.py --generate`` rewrites the vectors first.

- ``random.txt`` holds 2400 edges of random full-scale samples, the input sequences that reach the
  largest I and Q outputs, and resets of each domain alone, together and released at different
  ``clk_s`` phases, including releases that leave a pair with only ``new`` valid.
- ``tone.txt`` holds 1200 edges of three in-band tones and one out-of-band tone after one release
  of all domains, and the model checks that its output equals ``decimate``.

The model itself checks the vectorised stages against the register-level model at all four release
phases, the output bound, and the chain against floating point.
