FFT
===

The FFT is a 256-point radix-2^2 single-path delay-feedback pipeline on
``clk_h``. It takes one complex 16-bit sample per cycle in natural order and
delivers one 24-bit bin per cycle in bit-reversed order, so position n of an
output window holds bin ``bitrev8(n)``. Eight radix-2 butterflies with delays
128, 64, 32, 16, 8, 4, 2 and 1 form four pairs. The second butterfly of each
pair takes the trivial factor -j, and a twiddle multiplier follows each of the
first three pairs. The delays 128, 64 and 32 are ``sram_1r1w`` macros, the rest
are registers.

Ports
-----

=================  ====  =====  ====================================================
Port               Dir   Width  Function
=================  ====  =====  ====================================================
``clk``            in    1      ``clk_h``
``rst_n``          in    1      synchronous reset, active low
``q_phase``        in    1      high in the ``clk_h`` cycle that begins on a ``clk_q`` edge
``in_valid``       in    1      sample valid
``in_first``       in    1      sample 0 of a window
``in_i``           in    16     in-phase sample, two's complement
``in_q``           in    16     quadrature sample, two's complement
``bin_valid_old``  out   1      older bin of the pair valid
``bin_valid_new``  out   1      newer bin of the pair valid
``bin_first_old``  out   1      older bin is position 0 (bin 0) of a window
``bin_i_old``      out   24     older bin, in-phase
``bin_q_old``      out   24     older bin, quadrature
``bin_i_new``      out   24     newer bin, in-phase
``bin_q_new``      out   24     newer bin, quadrature
=================  ====  =====  ====================================================

The output is a pair register for capture on ``clk_q``: every ``clk_h`` cycle
the new bin moves to ``old``. A ``clk_q`` edge captures positions 2p (old) and
2p + 1 (new) of one window, and bin 0 is always in ``old``.

Schedule
--------

Each butterfly has a position counter that is loaded on every ``in_first`` and
counts one per cycle. In the first half of each block of twice its delay the
butterfly stores its input and sends out the stored differences of the block
before. In the second half it sends out the sums and stores the differences.
The -j factor is applied in the second half of odd blocks by swapping the
components and choosing add or subtract, so it costs no logic beyond the
butterfly. Each butterfly adds one register, and a delay of D uses D - 1
register stages, or a macro with a write, D - 3 cycles in the array, a read and
an output register.

The twiddle multiplier after the pair of block length M multiplies stream
position p by W_M^e with e = (p mod M/4) x (0, 2, 1, 3)[p div (M/4)]. Every
multiplier has three register stages, and each product is exact until the
rounding in the last stage.

Twiddle multipliers
-------------------

The W256 and W64 multipliers form a complex product with three real
multiplies. For the input a + jb and the twiddle c + jd we compute k1 = c(a +
b), k2 = a(d - c) and k3 = b(c + d), so the real part is k1 - k3 and the
imaginary part k1 + k2. This is an exact integer identity. The ROM holds c, d -
c and c + d, which all fit 18 bits because the twiddle never leaves the unit
circle.

=======  ===========================================================
Stage    Contents
=======  ===========================================================
1        a and b, a + b (one bit wider), the three ROM words
2        six partial products, each ROM word split into a signed
         high and an unsigned low part of 9 bits
3        the two sums with rounding, output register
=======  ===========================================================

The W16 multiplier has no ROM. Its factors are W16^0, W16^1 (60547 - j25080),
W16^2 (46340 - j46341), W16^3, W16^4, W16^6 and W16^9, so each output
component is the sum of one term from a and one from b. Stage 1 registers the
inputs and a code for the power. Stage 2 builds 3a and 5a (and the same for b),
forms the products with 60547, 25080, 46340 and 46341 by shift and add, and
selects one term per input and output component. A negative term is inverted
there, and its +1 joins the rounding constant in stage 3. The ROM generator
stops with an error if the model's W16 table ever differs from these
constants.

Sums in all three multipliers are kept modulo 2^(16 + output width). Only
the output bits are taken, and they are exact because the output width holds
every product (see the word widths below).

===========  ========  =========  ============================================
Multiplier   Width in  Width out  Stage 2
===========  ========  =========  ============================================
W256         18        19         6 partial products of 18 or 19 x 9 bits,
                                  ROM of 256 words of 54 bits
W64          21        21         6 partial products of 21 or 22 x 9 bits,
                                  ROM of 64 words of 54 bits
W16          23        23         8 constant products of 39 bits, 4 terms
===========  ========  =========  ============================================

Exact latency
-------------

If ``in_first`` is high in cycle c, bin 0 of that window is in ``bin_*_new`` in
cycle c + 274 and ``bin_first_old`` is high in cycle c + 275. This is N - 1 =
255 cycles of delay lines plus a pipeline of P = 19 registers (the input
register, one per butterfly, three per twiddle multiplier and the saturation
register). N - 1 + P is even, so a window that starts in the first ``clk_h``
cycle of a ``clk_q`` cycle leaves with bin 0 in the same phase, and the capture
pairs never straddle two windows.

From the write of the last sample of a window into the overlap buffer, the last
bin is captured on ``clk_q`` 280 ``clk_h`` cycles (140 ``clk_q`` cycles) later:
4 cycles to its read, 1 to the overlap output register, 255 + 19 in the FFT up
to ``bin_*_new``, and 1 to the capture edge.

Word widths
-----------

Every butterfly keeps its full growth. A twiddle multiply keeps the magnitude
but can grow a component by sqrt(2), so from the first twiddle on each word has
one bit more than component growth alone would need. With any 16-bit input,
corners included, no word can overflow. Only the output saturates, and only for
an input whose mean magnitude exceeds 32,767.

===========================  =====  ===========
Point                        Width  Delay word
===========================  =====  ===========
input                        16
butterfly 1 (delay 128)      17     36 bits
butterfly 2 (delay 64)       18     38 bits
twiddle 1 (W256)             19
butterfly 3 (delay 32)       20     42 bits
butterfly 4 (delay 16)       21     44 bits
twiddle 2 (W64)              21
butterfly 5 (delay 8)        22     46 bits
butterfly 6 (delay 4)        23     48 bits
twiddle 3 (W16)              23
butterfly 7 (delay 2)        24     50 bits
butterfly 8 (delay 1)        25     52 bits
output, saturated            24
===========================  =====  ===========

All words are integers in units of the input LSB, so the output is the
unscaled DFT sum. Twiddles are 18-bit two's complement with 1.0 = 2^16, so that
1 and -1 are exact. Each value is rounded to nearest. A twiddle whose rounded
magnitude exceeds 1.0 then loses one LSB at a time from its larger component
(the real one on a tie), toward zero, until its magnitude is at most 1.0. Each
twiddle product is rounded half up:
``(x * w + 2^15) >> 16``. The W256 and W64 constants are in
``rtl/twiddle_rom.sv``, which ``python3 model/fft.py`` writes from the model's
own table.

Noise budget
------------

We want the FFT's own error at least 10 dB below the quantization noise of an
ideal 12-bit ADC carried into the FFT band (74 dB for a full-scale sine, plus
6 dB because the FFT band is a quarter of the ADC's Nyquist band). This gives a
limit of 90 dB for the FFT alone, measured against the exact DFT of the same
integer input. The twiddle width sets the error for large tones and the
product rounding for noise.

========================================  =========  ====================
Input                                     Twiddles   SQNR of the FFT
========================================  =========  ====================
full-scale complex tone, random bin       16 bits    83.2 dB
Gaussian noise, 8,192 rms per component   16 bits    82.8 dB
full-scale complex tone, random bin       18 bits    94.8 dB
Gaussian noise, 8,192 rms per component   18 bits    92.0 dB
========================================  =========  ====================

The 18-bit figures are printed by ``tests/unit/fft/generate.py`` on every run
of the unit test, which fails when either falls below 90 dB. The 16-bit figures
come from the same script with ``TWIDDLE_WIDTH`` set to 16 in the model, and
they miss the limit.

Macro columns
-------------

Each delay word is ``{valid, first, i, q}`` with q in the low bits. The wrapper
writes the unused columns as 0 under a zero mask.

==========  ====================  ===========  ========
Delay       Macro                 Used         Tied off
==========  ====================  ===========  ========
128         fakeregfile_128x64    0 to 35      36 to 63
64          fakeregfile_64x64     0 to 37      38 to 63
32          fakeregfile_32x46     0 to 41      42 to 45
==========  ====================  ===========  ========

The macros read and write on every cycle. A word waits D - 3 cycles in the
array (125, 61 and 29), so a read never meets a write of the same address.

Valid and first flags
---------------------

A valid bit and a first bit travel with every word through the butterflies,
the delay lines and the multipliers. A sum or difference is valid only if both
operands are, and a sum takes the first bit of its older operand, so bin 0
carries the first bit of sample 0. Every bin of a window depends on all 256
samples, so the bins of a window are either all valid or all invalid. A window
whose ``in_first`` arrives while ``q_phase`` is low has its sample 0 marked
invalid and leaves no valid bin.

If ``in_first`` arrives off the grid of the last window (after a reset, or when
the overlap buffer restarts after a ``clk_q`` reset), every position counter
moves, and the output valid flags are held low for 272 cycles, until bin 0 of
the new window reaches the output. The bins still in the pipeline are dropped.

Resets
------

``rst_n`` needs one ``clk_h`` cycle. It clears the output valid flags, the
position counters and the grid state, and the output stays invalid until the
first window after release has passed through the pipeline. A window may start
in the first cycle after release. A ``clk_h`` reset loses the window entering
the FFT and the window leaving it, which is cut where it stands. The extractor
still counts a cut window to 128 captures, drains it for 32 cycles and sends
its phases with ``ph_window_ok`` low. A
``clk_q`` reset alone does not touch the FFT, but the new grid of the overlap
buffer moves the FFT's grid, and the 272-cycle hold can cut the last window
from before the reset if the new window follows within one window time.

Verification
------------

``tests/unit/fft/run.sh`` writes the vectors, checks the noise budget, builds
the testbench with Verilator and runs three tests. The testbench captures the
pair on ``clk_q`` and compares every bin of every window bit for bit with
``model/fft.py``, checks the latency of each window, and checks that bin 0 is
never in ``new``.

=======  ==================================================================
Test     Stimulus
=======  ==================================================================
tone     six windows back to back, full-scale tones at bins 3, 17.5, 0, 255,
         100.25 and 64
random   six windows of random full-range samples, the first at the corner
         (-32,768, -32,768)
flags    an invalid sample, first samples in the wrong phase, a start off the
         grid, a reset in mid-traffic and a window in the first cycle after
         release
=======  ==================================================================
