Overlap buffer
==============

The overlap buffer turns the decimator's stream of one complex sample per
``clk_q`` cycle into windows of 256 samples at a hop of 128, read out at one
sample per ``clk_h`` cycle. It writes each hop of 128 samples into one of two
``sram_1r1w`` macros (fakeregfile_128x64), alternately, and window k is hops
k-1 and k. Reading runs at twice the write rate, so the read of window k starts
while hop k is still being written and catches up with the write near the end
of the window.

Ports
-----

==============  ====  =====  =========  ===================================================
Port            Dir   Width  Clock      Function
==============  ====  =====  =========  ===================================================
``clk_q``       in    1                 write clock
``rst_q_n``     in    1      ``clk_q``  synchronous reset of the write side, active low
``in_valid``    in    1      ``clk_q``  sample valid
``in_i``        in    16     ``clk_q``  in-phase sample, two's complement
``in_q``        in    16     ``clk_q``  quadrature sample, two's complement
``write_bank``  out   1      ``clk_q``  macro being written, the parity of the hop
``clk_h``       in    1                 read clock
``rst_h_n``     in    1      ``clk_h``  synchronous reset of the read side, active low
``q_phase``     in    1      ``clk_h``  high in the ``clk_h`` cycle that begins on a ``clk_q`` edge
``out_valid``   out   1      ``clk_h``  sample valid
``out_first``   out   1      ``clk_h``  sample 0 of a window
``out_i``       out   16     ``clk_h``  in-phase sample
``out_q``       out   16     ``clk_h``  quadrature sample
==============  ====  =====  =========  ===================================================

Write side
----------

The inputs are registered on ``clk_q`` and written into the macros from that
register one cycle later. Hop 0 starts with the first valid sample after the
write side leaves reset. From then on one word is written every ``clk_q``
cycle whether the sample is valid or not, so the write position is a fixed
function of time and each word carries its own valid bit. Hop k goes into
macro k mod 2 at addresses 0 to 127.

The write side keeps one flag per hop that is set when all 128 of its samples
were valid. At the write of sample 0 of hop k it toggles ``window_toggle`` and
sets two levels beside it: ``window_ok`` (hop k-1 was written whole and valid
since the write side left reset) and ``window_bank`` (the macro that holds hop
k-1). A third level, ``writing``, is high while the write side runs.

Macro columns
-------------

===========  =====================================
Columns      Content
===========  =====================================
0 to 15      ``in_q``
16 to 31     ``in_i``
32           valid bit of the sample
33 to 63     unused, written as 0 under a zero mask
===========  =====================================

Crossing and read schedule
--------------------------

The toggle and the three levels are ``clk_q`` registers that ``clk_h``
registers sample one ``clk_h`` period after they change. No other signal
crosses, and the timing is an ordinary path of one ``clk_h`` period.

A new toggle is seen in the second ``clk_h`` cycle of a ``clk_q`` cycle. The
read side starts a window only when it sees the toggle with ``q_phase`` low,
``window_ok`` high and ``writing`` high, and only once it has already seen one
toggle since its own reset. It then reads 256 words on consecutive ``clk_h``
cycles, samples 0 to 127 from the macro named by ``window_bank`` and 128 to 255
from the other one, at address ``index mod 128``. The macro output is
registered once more before ``out_*``.

We count time in ``clk_h`` edges and let 2T be the edge that writes sample 0 of
hop k (every ``clk_q`` edge is an even ``clk_h`` edge). Then:

=============================================  ===============
Event                                          ``clk_h`` edge
=============================================  ===============
sample m of hop k written                      2T + 2m
toggle seen by the read side                   2T + 1
read address of window sample 0 taken          2T + 3
read address of window sample j taken          2T + 3 + j
``out_first`` high in the cycle starting at    2T + 4
=============================================  ===============

``out_first`` therefore always lies in a cycle that begins on a ``clk_q``
edge, where ``q_phase`` is high.

Read never overtakes its write
------------------------------

Sample m of hop k is window sample 128 + m, read at edge 2T + 131 + m and
written at 2T + 2m. The read is later by 131 - m edges, which is at least 4
(m = 127), so it always takes the new word. The macro returns old data for a
read and a write of one address on the same edge, and that case never occurs.
Samples of hop k-1 are written at 2T - 256 + 2m and read at 2T + 3 + m, 259 - m
edges later. The last sample of a window is read two ``clk_q`` cycles after it
is written.

A hop is never overwritten before its last read
-----------------------------------------------

Hop k-1 is read for the last time in window k, and hop k+1 rewrites its macro.
Its sample m is read at 2T + 3 + m and rewritten at 2T + 256 + 2m, at least 253
edges later. Hop k is read for the last time as the first half of window k+1,
at 2T + 259 + m, and rewritten by hop k+2 at 2T + 512 + 2m, again at least 253
edges later. The unit testbench checks both margins on every sample that
leaves, and reports their minimum (4 and 253 edges).

Validity
--------

``out_valid`` is the stored valid bit of each sample. A window whose older hop
was not wholly valid is not read at all, and a window whose newer hop has an
invalid sample is read with ``out_valid`` low on that sample, so the FFT drops
it. A window is read only if both hops were written since the last reset of
either side.

Resets
------

Each side needs its reset for one cycle of its own clock. The reset
synchronizers make every reset at least three cycles long.

* A ``clk_q`` reset stops the writes at the reset edge and drops ``writing``.
  The read side sees this one ``clk_h`` cycle later, abandons the window it is
  reading and marks the rest of it invalid. No stale word is read, because the
  first unwritten sample would be read at least four ``clk_h`` edges after the
  reset edge. After release, hop counting starts again at the first valid
  sample, and the first window read is hops 0 and 1 of the new count, which
  starts 128 ``clk_q`` cycles after that sample. The hop being written, the
  window being read and the window after it are lost.
* A ``clk_h`` reset abandons the window being read. After release the read side
  ignores the first window start it sees, because the older hop of that window
  began before the reset ended, and reads from the next one. The write side
  loses nothing. Two windows are lost, or three when a window start falls
  inside the reset.

Latency
-------

The last sample of window k is written at 2T + 254 and read at 2T + 258, and it
is on ``out_*`` in the cycle starting at 2T + 259. Window k leaves at one sample
per ``clk_h`` cycle, with ``out_first`` in the cycle that begins four ``clk_h``
edges after the write of sample 0 of hop k. A sample reaches the input register
one ``clk_q`` cycle before its write.

Verification
------------

``tests/unit/overlap/run.sh`` builds the testbench with Verilator and runs the
tests below. ``tests/unit/overlap/generate.py`` writes the streams and the
expected window starts into ``tests/cases/overlap/`` from ``model/overlap.py``.
Every sample that leaves is compared bit for bit with the stream, and every
read is checked against the time of its write and of the next write of its
word.

==========  ==================================================================
Test        Stimulus
==========  ==================================================================
steady      2,600 random samples, the first 37 invalid
gaps        one invalid sample in hop 3 and one in hop 9
reset_q     ``clk_q`` reset for 6 cycles in hop 8, valid sample in the first
            cycle after release
reset_h     ``clk_h`` reset for 12 cycles in hop 8
phase       ``q_phase`` inverted, no window may be read
==========  ==================================================================

The testbench also checks ``write_bank`` at sample 0 of every window. It must
equal the parity of the window's newer hop, counted from the first valid sample
after the last ``clk_q`` reset. A copy of the RTL with ``write_bank`` reset to 1
fails every test that reads a window.
